library (small_SS) {
  comment : "A small timing model in the fixed order, written for the view order case";
  delay_model : table_lookup;
  time_unit : "1ps";

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000");
  }
  type ("dout") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("small") {
    area : 12.5 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("463.16608");
        }
        cell_fall(scalar) {
          values("509.60886");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("315.12509");
        }
        cell_fall(scalar) {
          values("326.13428");
        }
      }
    }
    pin("din") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_sense : positive_unate;
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("8.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_sense : negative_unate;
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("30.00000");
        }
      }
    }
    pin("rst_in") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : recovery_rising;
        rise_constraint(scalar) {
          values("41.50000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : recovery_rising;
        rise_constraint(scalar) {
          values("52.25000");
        }
      }
      timing() {
        related_pin : "tck";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("12.00000");
        }
      }
    }
    pin("trst_n") {
      direction : input;
      capacitance : 0.8171;
      timing() {
        related_pin : "tck";
        timing_type : setup_falling;
        rise_constraint(scalar) {
          values("-23.02768");
        }
      }
      timing() {
        related_pin : "tck";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("133.62935");
        }
      }
    }
    pg_pin("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    bus("dout") {
      bus_type : dout;
      direction : output;
    pin("dout[1]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000");
          values("497.61533,501.81342");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000");
          values("499.68112,503.40710");
        }
      }
    }
    pin("dout[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000");
          values("496.93161,501.13358");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000");
          values("498.59595,502.32462");
        }
      }
    }
    }
  }
}
