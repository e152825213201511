# The data input of the first free spare flop goes to the output of a functional
# scan flop, as a clone's would, while the spare stays off every chain.
set block [ord::get_db_block]
set spare ""
foreach inst [$block getInsts] {
  if {[string match spare_*_sdfrbpq_* [$inst getName]] && [spare_is_free $inst]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "spare_off_chain: no free spare flop"
}
set source ""
foreach inst [$block getInsts] {
  if {[string match u_* [$inst getName]] && [$inst findITerm SCD] ne "NULL" && [$inst findITerm Q] ne "NULL" && \
      [[$inst findITerm Q] getNet] ne "NULL"} {
    set source [[$inst findITerm Q] getNet]
    break
  }
}
if {$source eq ""} {
  error "spare_off_chain: no functional scan flop output"
}
# The spare and its tie net are dont_touch, which refuses the edit otherwise.
$spare setDoNotTouch 0
[[$spare findITerm D] getNet] setDoNotTouch 0
[$spare findITerm D] disconnect
[$spare findITerm D] connect $source
puts "spare_off_chain: D of [$spare getName] on [$source getName]"
