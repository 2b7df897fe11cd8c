# Spare flop with its scan enable on scan_en

read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_1 [$inst getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no spare flop in $::env(CASE_DATABASE)"
}

# Move the flop's SE from its tie to scan_en
set enable [$block findNet scan_en]
$flop setDoNotTouch 0
set iterm [$flop findITerm SE]
[$iterm getNet] setDoNotTouch 0
$iterm disconnect
$iterm connect $enable
puts "Bad input: [$flop getName]/SE on scan_en"
write_db $::env(CASE_OUTPUT)
