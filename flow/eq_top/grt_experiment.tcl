foreach lef $::env(EXPERIMENT_LEFS) {
  read_lef $lef
}
read_def $::env(EXPERIMENT_DEF)
source $::env(FLOW_SCRIPTS)/fastroute.tcl
source $::env(FLOW_SCRIPTS)/route_layers.tcl
global_route -congestion_report_file $::env(EXPERIMENT_REPORT) -congestion_iterations 30 \
  -congestion_report_iter_step 5 -verbose
