/* Hand-written case: the reference model in ns and pF */
library (case_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.005,0.04");
    index_2("0.005,0.04");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.005,0.04");
    index_2("0.0004,0.01152");
  }
  lu_table_template(template_3) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0004,0.01152");
  }
  type ("s_det_tdata") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("case") {
    area : 12.5;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0073522;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("0.65267889");
        }
      }
    }
    bus("s_det_tdata") {
      bus_type : s_det_tdata;
      direction : input;
      capacitance : 0;
    pin("s_det_tdata[1]") {
      direction : input;
      capacitance : 0.0015426;
      rise_capacitance_range (0.001408763, 0.001542557);
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("0.03156,0.03318",\
 "0.02902,0.03075");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("0.11809,0.1164",\
 "0.12031,0.11862");
        }
      }
    }
    pin("s_det_tdata[0]") {
      direction : input;
      capacitance : 0.0014683;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("0.03012,0.0319",\
 "0.0284,0.02996");
        }
      }
    }
    }
    pin("m_res_tvalid") {
      direction : output;
      capacitance : 0.000239;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("0.47231,0.48593",\
 "0.47762,0.49124");
        }
        rise_transition(template_3) {
 values("0.01162,0.01635");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("0.50137,0.51502",\
 "0.5066,0.52025");
        }
        rise_transition(template_3) {
 values("0.01184,0.01655");
        }
      }
    }
  }
}
