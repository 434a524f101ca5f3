library (clock_gate_bad) {
  cell (ICGx1_BAD) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") { \
       table : "L L L : - : L , \
                L L H : - : L ,\
                L H L : - : H ,\
                L H H : - : H ,\
                H - - : - : N "; }
    pin (GCLK) {
      state_function : "CLK & IQ";
    }
  }
}
