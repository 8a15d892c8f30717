# Stage override registers under another name

read_db $::env(CASE_DB)

# Rename every override register of stages 3 to 5
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [regexp {^(.*u_core\.stage[345])_override(.*)$} $name -> head tail] } {
    $inst rename ${head}_replace$tail
    incr renamed
  }
}
puts "renamed_override: $renamed override registers renamed"
write_db $::env(CASE_OUT)
