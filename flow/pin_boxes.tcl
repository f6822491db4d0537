# Writes each pin's layer and box in database units, one line a pin.
read_db $::env(PINS_DB)
set out [open $::env(PINS_OUT) w]
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $out
