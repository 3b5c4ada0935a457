# The frozen constraints take the core_clk period from CORE_PERIOD; axi_clk
# and the switch-core budgets follow it.
set ::CORE_PERIOD 943
source [file join [file dirname [file normalize [info script]]] .. constraints fdm.sdc]
