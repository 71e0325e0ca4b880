# Bad input of the read offset check: the first bank's clock buffer takes its input from the clock leaf of that
# bank's own read capture registers, as a tree that balances the macro with its registers would clock it. The
# macro's A_CLK then comes one buffer after its capture registers' clock, and its offset is negative.
set block [ord::get_db_block]
set macro [$block findInst {u_buffer.g_bank\[0\].u_bank.u_macro}]
if {$macro eq "NULL"} { error "damage: no first bank macro" }
set clock_net [[$macro findITerm A_CLK] getNet]
set buffer {}
foreach iterm [$clock_net getITerms] { if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] } }
if {$buffer eq ""} { error "damage: no driver of the first bank's A_CLK" }
set register [$block findInst {u_buffer.g_bank\[0\].u_bank.read_data\[0\]$_DFF_P_}]
if {$register eq "NULL"} { error "damage: no capture register read_data\[0\] of the first bank" }
set leaf [[$register findITerm CLK] getNet]
set input [$buffer findITerm A]
$input disconnect
$input connect $leaf
puts "damage: [$buffer getName] now driven from [$leaf getName], the clock leaf of [$register getName]"
