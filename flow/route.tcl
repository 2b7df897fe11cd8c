# Routing

source flow/setup.tcl
set_thread_count $thread_count
read_libraries {slow fast}
read_db $build_dir/clock.odb

error "routing stage is not written yet"
