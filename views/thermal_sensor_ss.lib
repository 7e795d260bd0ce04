library (thermal_sensor_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

  lu_table_template (sensor_constraint) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }
  lu_table_template (sensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("1, 50");
  }

  type (sensor_word) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
    downto : true;
  }

  cell (thermal_sensor) {
    area : 576;
    interface_timing : true;

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.5;
    }

    bus (ctrl) {
      bus_type : sensor_word;
      direction : input;
      capacitance : 0.8;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint) {
          values ("1200, 1200", "1200, 1200");
        }
        fall_constraint (sensor_constraint) {
          values ("1200, 1200", "1200, 1200");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint) {
          values ("300, 300", "300, 300");
        }
        fall_constraint (sensor_constraint) {
          values ("300, 300", "300, 300");
        }
      }
    }

    bus (reading) {
      bus_type : sensor_word;
      direction : output;
      max_capacitance : 50;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          values ("3000, 3000", "3000, 3000");
        }
        cell_fall (sensor_delay) {
          values ("3000, 3000", "3000, 3000");
        }
        rise_transition (sensor_delay) {
          values ("20, 80", "20, 80");
        }
        fall_transition (sensor_delay) {
          values ("20, 80", "20, 80");
        }
      }
    }
  }
}
