# ECO SYNTHESIS
# Release 1.4's reference is built as release 1.3 built its operators. The
# first command runs the release's synthesis again, unchanged, and records
# its choices; the second builds the patched text with that record. Both
# take the SYNTH_* settings of the release's synthesis, and the record's path
# in SYNTH_CHOICES and SYNTH_LIKE.
SYNTHESIS_CHOICES = TMPDIR=/tmp gatesyn $(PROJECT_ROOT)/tools/synth_choices.tcl
SYNTHESIS_LIKE = TMPDIR=/tmp gatesyn $(PROJECT_ROOT)/tools/synth_like.tcl

# The counts of operators that the build with the record followed, from its
# log, as "operators_followed N" and "operators N". A log without them fails.
like_counts = sed -n 's/.*FLOW-063\] \([0-9][0-9]*\) of \([0-9][0-9]*\) operators.*/operators_followed \1\noperators \2/p' $(1) > $(2) && \
  grep -q '^operators ' $(2) || { echo "FAIL: $(1) gives no count of the operators that follow the release's record"; exit 1; }
