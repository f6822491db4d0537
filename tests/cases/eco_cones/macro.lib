library (eco_macro) {
  type (word_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (store_2) {
    pin (clk) { direction : input; clock : true; }
    bus (wd_in) { bus_type : word_2; direction : input; }
    bus (rd_out) { bus_type : word_2; direction : output; }
  }
}
