# Power of the workload priced in the router's repairs: the layout stages call this proc, so the
# command stays in tools/. The dump holds the ports of the design under the bench's scope.
proc price_workload_power {activity scope} {
  if {![file exists $activity]} {
    error "no activity dump $activity"
  }
  set_power_test -input_vcd $activity -scope $scope
}
