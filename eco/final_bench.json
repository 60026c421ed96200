{
  "defines": [
    "HDLC_FINAL"
  ],
  "plusargs": [
    "+test=workload",
    "+test=escapes,control_lengths",
    "+test=errors,control_writes",
    "+test=gaps",
    "+test=minimum,control_interval",
    "+test=underrun",
    "+test=slow,control_throughput",
    "+test=registers,control_registers",
    "+test=core_reset,control_core_reset",
    "+test=cfg_reset,control_cfg_reset",
    "+test=jc,control_credit",
    "+test=mixed +seed=5"
  ]
}
