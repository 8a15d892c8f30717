# Tier ports with their almost-full flags cut from their logic

read_db $::env(CASE_DB)

# Disconnect the data pin of each tier port's almost-full register
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match {u_*_port.almost_full*} [$inst getName]] } {
    [$inst findITerm D] disconnect
    puts "cut_almost_full: [$inst getName]/D disconnected"
  }
}
write_db $::env(CASE_OUT)
