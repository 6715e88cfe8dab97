set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set macro [$block findInst u_port1/u_queue_c2/u_sram/u_macro]
set sink [$macro findITerm rclk]
set previous [$sink getNet]
$sink disconnect
lassign [$macro getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $master late_sink_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block late_sink_net_$index]
  [$buffer findITerm Y] connect $previous
}
$sink connect $previous
puts "late_sink: u_port1/u_queue_c2/u_sram/u_macro/rclk behind 8 buffers"
