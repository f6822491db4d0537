library (eco_cells) {
  time_unit : "1ps";
  type (word_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (INVx1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (AND2x2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (AND2x2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (OR2x2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A) + (B)"; }
  }
  cell (AO21x1_ASAP7_75t_R) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A1 * A2) + (B)"; }
  }
  cell (TIEHIx1_ASAP7_75t_L) {
    pin (H) { direction : output; function : "1"; }
  }
  cell (TIELOx1_ASAP7_75t_L) {
    pin (L) { direction : output; function : "0"; }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!((D * !SE) + (SI * SE))";
    }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (ICGx2_ASAP7_75t_L) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") {
      table : "L L L : - : L , \
               L H - : - : H , \
               H - - : - : N ";
    }
    pin (CLK) { direction : input; clock : true; }
    pin (ENA) { direction : input; }
    pin (SE) { direction : input; }
    pin (GCLK) { direction : output; state_function : "CLK * IQ"; }
  }
}
