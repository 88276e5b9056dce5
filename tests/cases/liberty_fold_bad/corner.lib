/* Corner of the fold case: its XOR2 has a conditional arc that the linked cell lacks, which no fold can mend */
library (fold_case_fast) {
  time_unit : "1ps";
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 40");
    index_2 ("1, 4");
  }
  cell (XOR2_CASE) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * !B) + (!A * B)";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        when : "!B";
        cell_rise (delay_2x2) {
          index_1 ("10, 40");
          index_2 ("1, 4");
          values ( \
            "30, 40", \
            "36, 46" \
          );
        }
        rise_transition (delay_2x2) {
          index_1 ("10, 40");
          index_2 ("1, 4");
          values ( \
            "12, 20", \
            "14, 22" \
          );
        }
        cell_fall (delay_2x2) {
          index_1 ("10, 40");
          index_2 ("1, 4");
          values ( \
            "32, 42", \
            "38, 48" \
          );
        }
        fall_transition (delay_2x2) {
          index_1 ("10, 40");
          index_2 ("1, 4");
          values ( \
            "10, 18", \
            "12, 20" \
          );
        }
      }
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        timing_type : combinational;
        when : "B";
        cell_rise (delay_2x2) {
          index_1 ("10, 40");
          index_2 ("1, 4");
          values ( \
            "30, 40", \
            "36, 46" \
          );
        }
        rise_transition (delay_2x2) {
          index_1 ("10, 40");
          index_2 ("1, 4");
          values ( \
            "12, 20", \
            "14, 22" \
          );
        }
        cell_fall (delay_2x2) {
          index_1 ("10, 40");
          index_2 ("1, 4");
          values ( \
            "32, 42", \
            "38, 48" \
          );
        }
        fall_transition (delay_2x2) {
          index_1 ("10, 40");
          index_2 ("1, 4");
          values ( \
            "10, 18", \
            "12, 20" \
          );
        }
      }
    }
  }
}
