/* Model of the self-test netlist with a pin, in_error, that the netlist lacks */
library (handoff_case_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1v";
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  type ("in_data") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("out_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("handoff_case") {
    interface_timing : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0030;
    }
    pin("in_error") {
      direction : input;
      capacitance : 0.0040;
    }
    pin("in_valid") {
      direction : input;
      capacitance : 0.0040;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.30000");
        }
        fall_constraint(scalar) {
          values("0.30000");
        }
      }
    }
    pin("out_valid") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("0.60000");
        }
        cell_fall(scalar) {
          values("0.60000");
        }
        rise_transition(scalar) {
          values("0.05000");
        }
        fall_transition(scalar) {
          values("0.05000");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0040;
    }
    bus("in_data") {
      bus_type : in_data;
      direction : input;
    pin("in_data[3]") {
      direction : input;
      capacitance : 0.0040;
    }
    pin("in_data[2]") {
      direction : input;
      capacitance : 0.0040;
    }
    pin("in_data[1]") {
      direction : input;
      capacitance : 0.0040;
    }
    pin("in_data[0]") {
      direction : input;
      capacitance : 0.0040;
    }
    }
    bus("out_data") {
      bus_type : out_data;
      direction : output;
    pin("out_data[1]") {
      direction : output;
      capacitance : 0.0000;
    }
    pin("out_data[0]") {
      direction : output;
      capacitance : 0.0000;
    }
    }
  }
}
