# a register name that the netlist does not have
bus "missing source"
segment "missing source" "queue to east pins" {reg {^u_retire\.queue_tail\[}} {port {^retire_hit\[}}
