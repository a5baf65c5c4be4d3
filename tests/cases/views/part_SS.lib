library (harq_part_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80");
    index_2("0.5,10.5,20.5");
  }
  lu_table_template(check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(clock_template) {
    variable_1 : input_net_transition;
    index_1("0,40");
  }
  cell ("harq_part") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.7;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(clock_template) {
 values("244.2,250.0");
        }
      }
    }
    pin("in_a") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_template) {
 values("-90,-95",\
 "-85,-90");
        }
        fall_constraint(check_template) {
 values("-92,-97",\
 "-87,-92");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_template) {
 values("200,210",\
 "195,205");
        }
        fall_constraint(check_template) {
 values("204,214",\
 "199,209");
        }
      }
    }
    pin("out_b") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
 values("280,298,316",\
 "285,303,321",\
 "290,308,326");
        }
        cell_fall(delay_template) {
 values("275,293,311",\
 "280,298,316",\
 "285,303,321");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
 values("300,320,340",\
 "306,326,346",\
 "312,332,352");
        }
        cell_fall(delay_template) {
 values("295,315,335",\
 "301,321,341",\
 "307,327,347");
        }
      }
    }
    bus("data") {
      direction : input;
    pin("data[1]") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_template) {
 values("150,160",\
 "145,155");
        }
        fall_constraint(check_template) {
 values("152,162",\
 "147,157");
        }
      }
    }
    pin("data[0]") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_template) {
 values("140,150",\
 "135,145");
        }
        fall_constraint(check_template) {
 values("142,152",\
 "137,147");
        }
      }
    }
    }
  }
}
