library (small_SS) {
  comment : "small.lib with one group opened and closed on one line, for the view order case";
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
    pin("trst_n") { direction : input; }
    pin("y") {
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
