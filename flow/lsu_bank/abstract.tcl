# lsu_bank views for the top

# Write the views from the SDC without a driving cell, which would count into every arc
set driving_cell ""
load_stage place

write_abstract_lef -bloat_occupied_layers $::env(BANK_LEF)
write_timing_model -library_name lsu_bank_slow -cell_name lsu_bank $::env(BANK_LIB)
puts "views: $::env(BANK_LEF) $::env(BANK_LIB)"
