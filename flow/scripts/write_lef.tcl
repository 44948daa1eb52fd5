# Abstract of a routed level

read_db $::env(LEF_SOURCE)
write_abstract_lef -bloat_occupied_layers $::env(LEF_TARGET)
