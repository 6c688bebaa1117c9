new parity_hold
new u_status_cdc.u_hold_sync.first_stage
new hold_level
new u_ahb_regs.hold_seen
new u_ahb_regs.hold_status
changed u_walker.flushed
changed job_pop
port ahb_hrdata[9]
port ahb_hrdata[10]
