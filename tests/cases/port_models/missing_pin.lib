/* Hand-written case: the reference without s_det_tdata[0] */
library (case_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("5,40");
    index_2("5,40");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("5,40");
    index_2("0.4,11.52");
  }
  lu_table_template(template_3) {
    variable_1 : total_output_net_capacitance;
    index_1("0.4,11.52");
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
      capacitance : 7.3522;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("652.67889");
        }
      }
    }
    bus("s_det_tdata") {
      bus_type : s_det_tdata;
      direction : input;
      capacitance : 0.0000;
    pin("s_det_tdata[1]") {
      direction : input;
      capacitance : 1.5426;
      rise_capacitance_range (1.408763, 1.542557);
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("31.56,33.18",\
 "29.02,30.75");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("118.09,116.4",\
 "120.31,118.62");
        }
      }
    }
    }
    pin("m_res_tvalid") {
      direction : output;
      capacitance : 0.2390;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("472.31,485.93",\
 "477.62,491.24");
        }
        rise_transition(template_3) {
 values("11.62,16.35");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("501.37,515.02",\
 "506.6,520.25");
        }
        rise_transition(template_3) {
 values("11.84,16.55");
        }
      }
    }
  }
}
