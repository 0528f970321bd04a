source flow/common/settings.tcl

read_db $build/3_place.odb
write_abstract_lef -bloat_occupied_layers $build/$level.lef
