/* That model filed under a shift-mode name, whose header still says func mode */
/* Timing model at SS (SS cells at 0.63 V and 100 C), func mode, of the pins in
   tests/cases/pins/reference.txt, with no arcs. The integrating level applies the derates with
   set_timing_derate -cell_delay. The clock ports had no driving cell. Clock insertion at SS and the
   port budgets are not given here. The SRAMs have typical views only. */
library (srv6_gateway_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell ("srv6_gateway") {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
    }
    pin("apb_pready") {
      direction : output;
    }
    pin("core_clk") {
      direction : input;
    }
    pin("core_rst_n") {
      direction : input;
    }
    pin("hdr_in_tdata[0]") {
      direction : input;
    }
    pin("hdr_in_tdata[1]") {
      direction : input;
    }
    pin("hdr_in_tdata[2]") {
      direction : input;
    }
    pin("hdr_in_tvalid[0]") {
      direction : input;
    }
    pin("hdr_out_tdata[0]") {
      direction : output;
    }
    pin("hdr_out_tdata[1]") {
      direction : output;
    }
    pin("hdr_out_tdata[2]") {
      direction : output;
    }
    pin("hdr_out_tready[3]") {
      direction : input;
    }
    pin("scan_en") {
      direction : input;
    }
    pin("scan_in[0]") {
      direction : input;
    }
  }
}
