library (slink_rx_typ_1p20V_25C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1;

  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;
  operating_conditions (typ_1p20V_25C) {
    process : 1;
    temperature : 25;
    voltage : 1.2;
  }
  default_operating_conditions : typ_1p20V_25C;

  voltage_map (VDD, 1.2);
  voltage_map (VSS, 0);
  voltage_map (AVDD, 1.2);
  voltage_map (AVSS, 0);

  default_max_transition : 1.0;
  default_fanout_load : 1;
  default_input_pin_cap : 0.005;
  default_output_pin_cap : 0;
  default_inout_pin_cap : 0.005;
  default_cell_leakage_power : 0;
  default_leakage_power_density : 0;

  lu_table_template (drive) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
  }

  type (bus_64) {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
    downto : true;
  }
  type (bus_12) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }
  type (bus_9) {
    base_type : array;
    data_type : bit;
    bit_width : 9;
    bit_from : 8;
    bit_to : 0;
    downto : true;
  }

  cell (slink_rx) {
    area : 748800;
    interface_timing : true;

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pg_pin (AVDD) {
      voltage_name : AVDD;
      pg_type : primary_power;
    }
    pg_pin (AVSS) {
      voltage_name : AVSS;
      pg_type : primary_ground;
    }

    pin (rx_clk) {
      direction : input;
      clock : true;
      capacitance : 0.005;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("1.8");
        }
        cell_fall (scalar) {
          values ("1.8");
        }
      }
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("1.8");
        }
        cell_fall (scalar) {
          values ("1.8");
        }
      }
    }
    pin (rx_rst_n) {
      direction : input;
      capacitance : 0.005;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "rx_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("3.4");
        }
        fall_constraint (scalar) {
          values ("3.4");
        }
      }
      timing () {
        related_pin : "rx_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.2");
        }
        fall_constraint (scalar) {
          values ("0.2");
        }
      }
    }
    pin (rx_enable) {
      direction : input;
      capacitance : 0.005;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "rx_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("3.4");
        }
        fall_constraint (scalar) {
          values ("3.4");
        }
      }
      timing () {
        related_pin : "rx_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.2");
        }
        fall_constraint (scalar) {
          values ("0.2");
        }
      }
    }
    pin (rx_train) {
      direction : input;
      capacitance : 0.005;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "rx_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("3.4");
        }
        fall_constraint (scalar) {
          values ("3.4");
        }
      }
      timing () {
        related_pin : "rx_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.2");
        }
        fall_constraint (scalar) {
          values ("0.2");
        }
      }
    }
    bus (rx_cfg) {
      bus_type : bus_12;
      direction : input;
      capacitance : 0.005;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "rx_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("3.4");
        }
        fall_constraint (scalar) {
          values ("3.4");
        }
      }
      timing () {
        related_pin : "rx_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.2");
        }
        fall_constraint (scalar) {
          values ("0.2");
        }
      }
    }
    bus (rx_data) {
      bus_type : bus_64;
      direction : output;
      capacitance : 0.0;
      max_capacitance : 0.3;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* the early arc needs its own sdf_cond because OpenSTA otherwise reuses the first arc's tables
         for a second rising_edge group between the same pins */
      timing () {
        related_pin : "rx_clk";
        timing_type : rising_edge;
        cell_rise (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("3.9, 3.9, 3.9, 3.9, 3.9");
        }
        cell_fall (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("3.9, 3.9, 3.9, 3.9, 3.9");
        }
        rise_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.03, 0.1, 0.17, 0.33, 0.49");
        }
        fall_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.025, 0.08, 0.14, 0.27, 0.4");
        }
      }
      timing () {
        related_pin : "rx_clk";
        timing_type : rising_edge;
        min_delay_flag : true;
        sdf_cond : "early";
        cell_rise (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("1.8, 1.8, 1.8, 1.8, 1.8");
        }
        cell_fall (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("1.8, 1.8, 1.8, 1.8, 1.8");
        }
        rise_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.03, 0.1, 0.17, 0.33, 0.49");
        }
        fall_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.025, 0.08, 0.14, 0.27, 0.4");
        }
      }
    }
    pin (rx_valid) {
      direction : output;
      capacitance : 0.0;
      max_capacitance : 0.3;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "rx_clk";
        timing_type : rising_edge;
        cell_rise (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("3.9, 3.9, 3.9, 3.9, 3.9");
        }
        cell_fall (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("3.9, 3.9, 3.9, 3.9, 3.9");
        }
        rise_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.03, 0.1, 0.17, 0.33, 0.49");
        }
        fall_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.025, 0.08, 0.14, 0.27, 0.4");
        }
      }
      timing () {
        related_pin : "rx_clk";
        timing_type : rising_edge;
        min_delay_flag : true;
        sdf_cond : "early";
        cell_rise (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("1.8, 1.8, 1.8, 1.8, 1.8");
        }
        cell_fall (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("1.8, 1.8, 1.8, 1.8, 1.8");
        }
        rise_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.03, 0.1, 0.17, 0.33, 0.49");
        }
        fall_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.025, 0.08, 0.14, 0.27, 0.4");
        }
      }
    }
    pin (rx_sop) {
      direction : output;
      capacitance : 0.0;
      max_capacitance : 0.3;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "rx_clk";
        timing_type : rising_edge;
        cell_rise (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("3.9, 3.9, 3.9, 3.9, 3.9");
        }
        cell_fall (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("3.9, 3.9, 3.9, 3.9, 3.9");
        }
        rise_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.03, 0.1, 0.17, 0.33, 0.49");
        }
        fall_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.025, 0.08, 0.14, 0.27, 0.4");
        }
      }
      timing () {
        related_pin : "rx_clk";
        timing_type : rising_edge;
        min_delay_flag : true;
        sdf_cond : "early";
        cell_rise (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("1.8, 1.8, 1.8, 1.8, 1.8");
        }
        cell_fall (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("1.8, 1.8, 1.8, 1.8, 1.8");
        }
        rise_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.03, 0.1, 0.17, 0.33, 0.49");
        }
        fall_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.025, 0.08, 0.14, 0.27, 0.4");
        }
      }
    }
    pin (rx_locked) {
      direction : output;
      capacitance : 0.0;
      max_capacitance : 0.3;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "rx_clk";
        timing_type : rising_edge;
        cell_rise (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("3.9, 3.9, 3.9, 3.9, 3.9");
        }
        cell_fall (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("3.9, 3.9, 3.9, 3.9, 3.9");
        }
        rise_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.03, 0.1, 0.17, 0.33, 0.49");
        }
        fall_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.025, 0.08, 0.14, 0.27, 0.4");
        }
      }
      timing () {
        related_pin : "rx_clk";
        timing_type : rising_edge;
        min_delay_flag : true;
        sdf_cond : "early";
        cell_rise (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("1.8, 1.8, 1.8, 1.8, 1.8");
        }
        cell_fall (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("1.8, 1.8, 1.8, 1.8, 1.8");
        }
        rise_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.03, 0.1, 0.17, 0.33, 0.49");
        }
        fall_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.025, 0.08, 0.14, 0.27, 0.4");
        }
      }
    }
    pin (rx_error) {
      direction : output;
      capacitance : 0.0;
      max_capacitance : 0.3;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "rx_clk";
        timing_type : rising_edge;
        cell_rise (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("3.9, 3.9, 3.9, 3.9, 3.9");
        }
        cell_fall (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("3.9, 3.9, 3.9, 3.9, 3.9");
        }
        rise_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.03, 0.1, 0.17, 0.33, 0.49");
        }
        fall_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.025, 0.08, 0.14, 0.27, 0.4");
        }
      }
      timing () {
        related_pin : "rx_clk";
        timing_type : rising_edge;
        min_delay_flag : true;
        sdf_cond : "early";
        cell_rise (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("1.8, 1.8, 1.8, 1.8, 1.8");
        }
        cell_fall (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("1.8, 1.8, 1.8, 1.8, 1.8");
        }
        rise_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.03, 0.1, 0.17, 0.33, 0.49");
        }
        fall_transition (drive) {
          index_1 ("0.001, 0.05, 0.1, 0.2, 0.3");
          values ("0.025, 0.08, 0.14, 0.27, 0.4");
        }
      }
    }
    bus (rx_lvds_p) {
      bus_type : bus_9;
      direction : input;
      capacitance : 0.005;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
    }
    bus (rx_lvds_n) {
      bus_type : bus_9;
      direction : input;
      capacitance : 0.005;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
    }
  }
}
