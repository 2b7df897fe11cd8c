# Engineering change

source flow/setup.tcl
set_thread_count $thread_count
read_libraries {slow fast}
read_db $build_dir/route.odb

error "ECO stage is not written yet"
