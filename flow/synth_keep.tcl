# ============================================================================
# synth_keep.tcl  Keep the clock gate and synchronizer wrappers whole
# ============================================================================
# slang gives each instance of a wrapper a module of its own, named after
# the instance (rishi_sync$rishi_acq.u_apb.u_event_sync), so the wrappers are
# found by pattern. Kept whole, their flops keep their names and are never
# merged with another synchronizer's.
foreach wrapper {rishi_clock_gate rishi_sync rishi_reset_sync rishi_bist_pair} {
    setattr -mod -set keep_hierarchy 1 "$wrapper\$*"
}
