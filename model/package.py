import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "common" / "eq_pkg.sv"


def iir_sections(path=PACKAGE):
    text = pathlib.Path(path).read_text()
    match = re.search(r"\bIIR_SECTIONS_DEFAULT\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"IIR_SECTIONS_DEFAULT not found in {path}")
    sections = int(match.group(1))
    if not 1 <= sections <= 3:
        raise ValueError(f"IIR_SECTIONS_DEFAULT = {sections} is outside 1 to 3")
    return sections


def latency(sections):
    # Three sections save one stage elsewhere to stay within 32 cycles.
    return 32 if sections == 3 else 21 + 4 * sections
