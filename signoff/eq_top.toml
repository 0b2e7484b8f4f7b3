include = "signoff/eq_top_common.toml"

# Release 1.3: the frozen sources and the layouts that make rebuilds from them
[vars]
sources = "."
build = "build"
