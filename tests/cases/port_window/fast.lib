library (gangway_dcr_fast) {
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.2");
    index_2("0,0.2");
  }
  cell ("gangway_dcr") {
    pin("lane_s_data[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("0.7,0.7999999999999999", "0.7999999999999999,0.8999999999999999");
        }
        fall_constraint(template_1) {
 values("0.7,0.7999999999999999", "0.7999999999999999,0.8999999999999999");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("0.1,0.2", "0.2,0.30000000000000004");
        }
        fall_constraint(template_1) {
 values("0.1,0.2", "0.2,0.30000000000000004");
        }
      }
    }
    pin("m_axis_tready") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("0.5,0.6", "0.6,0.7");
        }
        fall_constraint(template_1) {
 values("0.5,0.6", "0.6,0.7");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("1.6,1.7000000000000002", "1.7000000000000002,1.8");
        }
        fall_constraint(template_1) {
 values("1.6,1.7000000000000002", "1.7000000000000002,1.8");
        }
      }
    }
    pin("cfg_req") {
      direction : input;
      timing() {
        related_pin : "cfg_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("4.8,4.8999999999999995", "4.8999999999999995,5.0");
        }
        fall_constraint(template_1) {
 values("4.8,4.8999999999999995", "4.8999999999999995,5.0");
        }
      }
    }
  }
}
