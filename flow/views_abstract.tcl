# Abstract of the routed block

read_db $::env(VIEWS_DB)

# Mark the clock pins
set block [ord::get_db_block]
foreach name $::env(VIEWS_CLOCKS) {
    [$block findBTerm $name] setSigType CLOCK
}

# Block every used layer over the die, so that only the pins stay open
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "views: wrote $::env(VIEWS_LEF)"
