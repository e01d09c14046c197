# Scan shift is the base grade's in the 125 MHz grade too: both clocks at 40 ns, the same case
# analysis and the same port budgets.
source [file join [file dirname [info script]] hawkfish_shift.sdc]
