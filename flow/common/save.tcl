write_db $build_dir/$stage_out.odb
write_def $build_dir/$stage_out.def
puts "saved $build_dir/$stage_out.odb and .def"
write_verilog $build_dir/$stage_out.v
