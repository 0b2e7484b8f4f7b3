include = "signoff/eq_feedline_common.toml"

# The sources and the layouts that make builds from them
[vars]
sources = "."
build = "build"
