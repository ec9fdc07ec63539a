# Unconnected buffers adding a fifth of the core area
set master [[ord::get_db] findMaster sg13g2_buf_8]
set core  [$block getCoreArea]
set count [expr {int(0.2 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight]))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master bad_filler_buffer_$index
}
