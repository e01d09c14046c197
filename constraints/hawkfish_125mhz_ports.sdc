# The top's port delays are the base grade's in ns in the 125 MHz grade, since the neighbours' timing
# does not scale with the block's clock.
source [file join [file dirname [info script]] hawkfish_ports.sdc]
