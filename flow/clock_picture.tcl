# CLOCK TREE PICTURE
# Clock buffers in the first highlight colour and the wakeup array's cells in the
# second, over the flops and the macros, so the leaf buffers can be seen against the
# array.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc draw_clock_tree {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
  gui::set_display_controls "Instances/StdCells/Sequential" visible true
  gui::set_display_controls "Instances/Macro" visible true
  select -name "u_sched.g_queue*" -type Inst -highlight 1
  select -name "clkbuf*" -type Inst -highlight 0
  save_image -width 1000 $::env(PICTURE_PNG)
}

# The highlights need the layout viewer, which runs here without a window.
gui::show draw_clock_tree false
