read_db $::env(VIEW_DATABASE)

# the whole outline as an obstruction on every layer that the block uses, which leaves TopMetal2 free
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT).tmp
file rename -force $::env(VIEW_OUT).tmp $::env(VIEW_OUT)
puts "abstract: $::env(VIEW_OUT)"
