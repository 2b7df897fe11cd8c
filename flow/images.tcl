# Placed view for the layout pictures

source flow/setup.tcl
read_db $build_dir/place.odb
write_def $build_dir/place.def
