# CHECKPOINT SRAMS
set checkpoints [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_32x46"] {get_full_name $cell}]]
place_macro -macro_name [lindex $checkpoints 0] -location {10.0 48.0} -orientation MY -exact
place_macro -macro_name [lindex $checkpoints 1] -location {10.0 36.0} -orientation MY -exact
place_macro -macro_name [lindex $checkpoints 2] -location {10.0 24.0} -orientation MY -exact
place_macro -macro_name [lindex $checkpoints 3] -location {10.0 12.0} -orientation MY -exact

# PAYLOAD SRAMS, INNER AND OUTER OF EACH QUEUE BAND
set payloads [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46"] {get_full_name $cell}]]
place_macro -macro_name [lindex $payloads 0] -location {60.0 59.0} -orientation R0 -exact
place_macro -macro_name [lindex $payloads 1] -location {74.08 59.0} -orientation MY -exact
place_macro -macro_name [lindex $payloads 2] -location {60.0 40.0} -orientation R0 -exact
place_macro -macro_name [lindex $payloads 3] -location {74.08 40.0} -orientation MY -exact
place_macro -macro_name [lindex $payloads 4] -location {60.0 21.0} -orientation R0 -exact
place_macro -macro_name [lindex $payloads 5] -location {74.08 21.0} -orientation MY -exact
place_macro -macro_name [lindex $payloads 6] -location {60.0 2.0} -orientation R0 -exact
place_macro -macro_name [lindex $payloads 7] -location {74.08 2.0} -orientation MY -exact
