# Bad input for the clock skew check: one leaf of the crossbar's tree on a slow buffer
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set slow [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]

# Take the first leaf net's driver and give it the slow master
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
    }
    break
}
puts "bad input: [$leaf getName] ([[$leaf getMaster] getName]) drives [llength [[[$leaf findITerm Y] getNet] getITerms]] pins; now HB1xp67"
$leaf swapMaster $slow
write_db $::env(BAD_OUT)
