# Migration table under another instance name

read_db $::env(CASE_DB)

# Rename every instance of the migration table
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [string first .u_migration_table. $name] >= 0 } {
    $inst rename [string map {.u_migration_table. .u_slot_table.} $name]
    incr renamed
  }
}
puts "renamed_unit: $renamed instances moved from u_migration_table to u_slot_table"
write_db $::env(CASE_OUT)
