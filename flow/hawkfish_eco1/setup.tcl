source [file join [file dirname [file dirname [info script]]] hawkfish setup.tcl]

# The ECO starts from the frozen top's routed database and writes its own.
set start_dir $build_dir
set build_dir build/hawkfish_eco1
file mkdir $build_dir/reports
