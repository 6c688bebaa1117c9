new parity_hold
new u_status_cdc.u_hold_sync.first_stage
new hold_level
new u_ahb_regs.hold_seen
new u_ahb_regs.hold_status
changed u_walker.flushed
port ahb_hrdata[9]
port ahb_hrdata[10]
new u_cfg_cdc.cmd_queue[2]
new u_cfg_cdc.cmd_carried[2]
new cmd_resume
changed u_cfg_cdc.cmd_queue[0]
changed u_cfg_cdc.cmd_queue[1]
changed u_cfg_cdc.cmd_request
changed u_cfg_cdc.cmd_carried[0]
changed u_cfg_cdc.cmd_carried[1]
port ahb_hrdata[3]
port ahb_hrdata[8]
