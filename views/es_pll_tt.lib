/* ====================================================================== */
/* es_pll_tt.lib: PLL timing view, typical corner                         */
/* ====================================================================== */

library (es_pll_tt) {
  delay_model             : table_lookup;
  time_unit               : "1ps";
  voltage_unit            : "1V";
  current_unit            : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit      : "1pW";
  capacitive_load_unit (1, ff);

  nom_process     : 1;
  nom_temperature : 25;
  nom_voltage     : 0.7;
  voltage_map (VDDA, 0.7);
  voltage_map (VSS, 0);

  input_threshold_pct_rise       : 50;
  input_threshold_pct_fall       : 50;
  output_threshold_pct_rise      : 50;
  output_threshold_pct_fall      : 50;
  slew_lower_threshold_pct_rise  : 10;
  slew_lower_threshold_pct_fall  : 10;
  slew_upper_threshold_pct_rise  : 90;
  slew_upper_threshold_pct_fall  : 90;
  slew_derate_from_library       : 1;
  default_max_transition         : 320;

  operating_conditions (PVT_0P7V_25C) {
    process     : 1;
    temperature : 25;
    voltage     : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;

  lu_table_template (delay_template_7x7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10, 20, 40, 80, 160, 320");
    index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
  }

  type (cfg_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from  : 15;
    bit_to    : 0;
    downto    : true;
  }

  cell (es_pll) {
    area       : 1200;
    dont_touch : true;

    pg_pin (VDDA) {
      pg_type      : primary_power;
      voltage_name : "VDDA";
    }
    pg_pin (VSS) {
      pg_type      : primary_ground;
      voltage_name : "VSS";
    }

    /* 3 mW drawn from VDDA whether or not the loop runs */
    cell_leakage_power : 3.0e9;
    leakage_power () {
      value          : 3.0e9;
      related_pg_pin : VDDA;
    }

    pin (ref_clk) {
      direction          : input;
      clock              : true;
      capacitance        : 1.5;
      max_transition     : 160;
      related_power_pin  : VDDA;
      related_ground_pin : VSS;
    }

    /* Configuration and bypass are static while the core runs */
    pin (bypass) {
      direction          : input;
      capacitance        : 0.8;
      related_power_pin  : VDDA;
      related_ground_pin : VSS;
    }

    bus (cfg) {
      bus_type           : cfg_bus;
      direction          : input;
      capacitance        : 0.8;
      related_power_pin  : VDDA;
      related_ground_pin : VSS;
    }

    /* The arc is the bypass path, and the constraints define the locked clock here */
    pin (clk_out) {
      direction          : output;
      max_capacitance    : 184.32;
      related_power_pin  : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin  : "ref_clk";
        timing_sense : positive_unate;
        timing_type  : combinational;
        cell_rise (delay_template_7x7) {
          values ( \
          "23.57, 25.41, 29.09, 36.45, 51.17, 80.62, 139.51", \
          "23.99, 25.83, 29.51, 36.87, 51.60, 81.04, 139.93", \
          "24.84, 26.68, 30.37, 37.73, 52.45, 81.89, 140.78", \
          "26.55, 28.39, 32.07, 39.43, 54.15, 83.60, 142.49", \
          "29.96, 31.80, 35.48, 42.84, 57.56, 87.01, 145.90", \
          "36.77, 38.61, 42.29, 49.65, 64.38, 93.82, 152.71", \
          "50.40, 52.24, 55.93, 63.29, 78.01, 107.45, 166.34" \
          );
        }
        rise_transition (delay_template_7x7) {
          values ( \
          "9.02, 12.29, 18.84, 31.92, 58.10, 110.44, 215.14", \
          "9.09, 12.37, 18.91, 32.00, 58.17, 110.52, 215.21", \
          "9.24, 12.51, 19.05, 32.14, 58.31, 110.66, 215.35", \
          "9.52, 12.79, 19.33, 32.42, 58.59, 110.94, 215.64", \
          "10.09, 13.36, 19.90, 32.99, 59.16, 111.51, 216.20", \
          "11.22, 14.50, 21.04, 34.13, 60.30, 112.65, 217.34", \
          "13.50, 16.77, 23.31, 36.40, 62.57, 114.92, 219.61" \
          );
        }
        cell_fall (delay_template_7x7) {
          values ( \
          "22.39, 24.14, 27.63, 34.63, 48.61, 76.59, 132.53", \
          "22.79, 24.54, 28.04, 35.03, 49.02, 76.99, 132.94", \
          "23.60, 25.35, 28.85, 35.84, 49.83, 77.80, 133.75", \
          "25.22, 26.97, 30.47, 37.46, 51.45, 79.42, 135.36", \
          "28.46, 30.21, 33.70, 40.70, 54.68, 82.66, 138.60", \
          "34.93, 36.68, 40.18, 47.17, 61.16, 89.13, 145.08", \
          "47.88, 49.63, 53.13, 60.12, 74.11, 102.08, 158.03" \
          );
        }
        fall_transition (delay_template_7x7) {
          values ( \
          "8.30, 11.31, 17.33, 29.37, 53.45, 101.61, 197.93", \
          "8.37, 11.38, 17.40, 29.44, 53.52, 101.67, 197.99", \
          "8.50, 11.51, 17.53, 29.57, 53.65, 101.81, 198.12", \
          "8.76, 11.77, 17.79, 29.83, 53.91, 102.07, 198.38", \
          "9.28, 12.29, 18.31, 30.35, 54.43, 102.59, 198.91", \
          "10.33, 13.34, 19.36, 31.40, 55.47, 103.63, 199.95", \
          "12.42, 15.43, 21.45, 33.49, 57.57, 105.72, 202.04" \
          );
        }
      }
    }

    /* Asynchronous to every clock, so it has no arc */
    pin (lock) {
      direction          : output;
      max_capacitance    : 46.08;
      related_power_pin  : VDDA;
      related_ground_pin : VSS;
    }
  }
}
