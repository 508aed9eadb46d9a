library (libcheck_match) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0, 40");
    index_2("1, 5");
  }
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0, 40");
    index_2("0, 40");
  }
  lu_table_template(tree) {
    variable_1 : input_net_transition;
    index_1("0, 40");
  }
  cell (block) {
    pin(clk) {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(tree) {
          values("100,120");
        }
        cell_fall(tree) {
          values("102,122");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(tree) {
          values("130,150");
        }
        cell_fall(tree) {
          values("132,152");
        }
      }
    }
    pin(din) {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("20,24", "28,32");
        }
        fall_constraint(check) {
          values("22,26", "30,34");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("40,44", "48,52");
        }
        fall_constraint(check) {
          values("41,45", "49,53");
        }
      }
    }
    pin(dout) {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("300,320", "310,330");
        }
        cell_fall(delay) {
          values("302,322", "312,332");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("420,440", "430,450");
        }
        cell_fall(delay) {
          values("422,442", "432,452");
        }
      }
    }
  }
}
