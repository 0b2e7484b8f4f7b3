Top: whole sign-off
===================

``signoff run signoff/eq_top.toml --record --out build/sig/top_full`` on the
layout of the top's clock, port and grid record (commit 2ae695f), with the
partition as signed off in the partition's sign-off record.

A first whole run, on the grid with the taps in the DAC strip, was stopped
in its DRC once IR had failed (VSS 1.65%) and the deck had shown 32 markers
on the supply taps, which stood off the manufacturing grid. Both are fixed
in the layout below.

Verdict
-------

.. code-block:: text

   ERROR rtl          0 of 1 items passed
           error run: [[inserted]] ports: u_feedline*/scan_in* matches no port of the final netlist
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=workload: fails from seed1, seed3: %Error: eq_feedline.sv:154: Assertion failed in eq_tb.dut.u_u_feedline3.frame_spacing
   PASS  slack        90 of 90 items passed
   PASS  electrical   37 of 37 items passed
   PASS  clocks       44 of 44 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed

The run passed every other check, and was stopped after 80 minutes in the
last of the DRC deck's six extra rule sets, so it gave no verdict and its
figures were not recorded. The deck's main, front, well and five extra rule
sets were clean except for this:

.. code-block:: text

   Rule M4.d: 4 error(s)
   polygon: (420.38,1225.605;420.38,1226.125;420.58,1226.125;420.58,1225.605)

Each marker is the 0.2 x 0.52 um Metal4 patch of a via stack inside a
partition, by its ``env_data`` pins. Merged with the via's landing the
polygon is 0.1449 um2 in the top's GDS, against the rule's 0.144 um2, one of
the four identical copies is not marked, and the partition's own run of the
same deck finds none. It stands on the pending list as the tool's fault.

The rtl and equiv errors came from an entry that named the partitions' scan
inputs among the inserted ports, which takes top-level ports only. It was
taken out, and a run of ``--only equiv,rtl`` on the same layout then gave:

.. code-block:: text

   fail macros: 24 of 1392 macro inputs differ from the synthesised netlist: u_feedline2/scan_in[0], u_feedline3/scan_in[0], ...
   error registers: 95 of 2831 registers' next states are undecided, with differences elsewhere: u_cal_correlator.term_i_early[0], ...

The 24 inputs are the partition scan inputs, which the chains drive from the
top's chain heads through lockup latches. Those three items are on the
pending list.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, slow / typical / fast
     - 0.035 / not read / 0.708 ns (flow, on the extracted wires)
   * - hold WNS, slow / typical / fast
     - 0.256 / not read / 0.071 ns (flow, on the extracted wires)
   * - TNS, every mode and corner
     - 0
   * - IR drop, VDD / VSS (limit 1.1%)
     - 0.93% / 1.06%, both worst in the DAC strip under ``u_feedline3``
   * - LVS
     - clean, partitions and SRAMs compared at their edges
   * - DRC
     - 4 false M4.d markers; one extra rule set of six unchecked
   * - die, top cells
     - 3,929.28 x 1,512.00 um, 21,734 cells without fill, 342,281 um2 (528,642 um2 with the two calibration SRAMs)

Netlist simulation
------------------

gatesim failed on the synthesized netlist too, from random start states,
where the partition's ``frame_spacing`` assertion fired before the core reset
had acted. The RTL bench passed. The bench was then changed to observe the
ports only after the core reset has acted (commit 1b99bc2), and gatesim
passed 20 of 20 items at both levels in the whole run below.

The project's floorplan check (``make check-floorplan check-floorplan-top``)
passes at both levels on this layout.

Whole run with a verdict
------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran both whole sign-offs on the
final layouts (commit 65fd924) and then the project's own checks. The top's
DRC deck finished every rule set this time and found nothing, so the Metal4
row left the pending list.

.. code-block:: text

   signoff-feedline           pass  SIGNOFF PASS eq_feedline: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   signoff-top                pass  SIGNOFF OPEN eq_top (not signed off): 28 passed; open: equiv, rtl; not applicable: frozen, rebuilt, faults, record
   signoff-flat-timing        FAIL  flat timing: 10 passed, 2 failed
   signoff-scan               pass  scan: 32 passed, 0 failed
   signoff-floorplan          FAIL  1 failed
   signoff-xprop              pass  xprop: 19 passed, 0 failed
   signoff-mbist              pass  mbist: 35 passed, 0 failed
   signoff-layout             FAIL  layout: 53 passed, 6 failed
   signoff-current-density    FAIL  current density: 29 passed, 3 failed
   signoff-topmetal2          pass  topmetal2 spacing: 3 passed, 0 failed

The top's open items are the three rows on the partitions' stitched scan
inputs. The own checks that failed:

- Flat timing, func and bist at the slow corner: setup WNS -0.001 ns (TNS
  -0.001 ns) across the hierarchy, where each level alone meets it (top
  +0.003 ns, partition +0.112 ns).
- Keep-out layers: the flow's final DEF left out the keep-out's four layer
  obstructions, which the final database holds. No Metal1 to Metal4 wire lies
  in the keep-out. The finish stage now writes the DEF from the database
  (commit ced9a39). We reran that stage after the sign-off: the DEF differs
  from the signed-off one by those four obstructions alone, the netlist is
  the same file, the timing report is unchanged (slow setup 0.035 ns, hold
  0.256 ns), and the floorplan check passes (0 failed). The GDS was written
  again by the same stage from the same database; we did not compare it
  shape for shape with the copy that the sign-off checked.
- Clock skew of ``clk_core`` across the top and its partitions: 0.989 ns at
  the slow corner against the check's 0.357 ns (5% of the period), insertion
  1.851 to 2.906 ns, worst at the calibration SRAMs' clock pins; 0.621 ns
  typical and 0.420 ns fast. The sign-off command's own clock check passes.
- Current density at the top: Metal4 of VDD at 109.9% and of VSS at 91.4%
  of the technology's DC limit, and Metal1 of VSS at 70.7%, against the 70%
  target, all in the north strip beside the calibration banks.

.. list-table::
   :header-rows: 1

   * - Figure (top, sign-off)
     - Value
   * - setup / hold slack
     - 0.003 / 0.072 ns
   * - IR drop
     - 1.06%
   * - DRC violations
     - 0
   * - power, workload
     - 173.0 mW
