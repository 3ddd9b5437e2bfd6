# after global placement: shared tie cells, then each read register beside its SRAM pin
source flow/share_ties.tcl
source flow/read_registers.tcl
