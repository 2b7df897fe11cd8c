# Clock tree

source flow/setup.tcl
set_thread_count $thread_count
read_libraries {slow fast}
read_db $build_dir/place.odb

error "clock tree stage is not written yet"
