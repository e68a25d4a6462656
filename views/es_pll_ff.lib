/* ====================================================================== */
/* es_pll_ff.lib: PLL timing view, fast corner                            */
/* ====================================================================== */

library (es_pll_ff) {
  delay_model             : table_lookup;
  time_unit               : "1ps";
  voltage_unit            : "1V";
  current_unit            : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit      : "1pW";
  capacitive_load_unit (1, ff);

  nom_process     : 1;
  nom_temperature : 0;
  nom_voltage     : 0.77;
  voltage_map (VDDA, 0.77);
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

  operating_conditions (PVT_0P77V_0C) {
    process     : 1;
    temperature : 0;
    voltage     : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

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
          "17.92, 19.32, 22.12, 27.72, 38.92, 61.31, 106.10", \
          "18.25, 19.65, 22.45, 28.05, 39.24, 61.64, 106.43", \
          "18.90, 20.30, 23.09, 28.69, 39.89, 62.29, 107.08", \
          "20.19, 21.59, 24.39, 29.99, 41.19, 63.58, 108.37", \
          "22.78, 24.18, 26.98, 32.58, 43.78, 66.17, 110.96", \
          "27.97, 29.37, 32.17, 37.77, 48.96, 71.36, 116.15", \
          "38.34, 39.74, 42.53, 48.13, 59.33, 81.73, 126.52" \
          );
        }
        rise_transition (delay_template_7x7) {
          values ( \
          "6.86, 9.35, 14.33, 24.28, 44.19, 84.00, 163.63", \
          "6.92, 9.40, 14.38, 24.33, 44.24, 84.05, 163.68", \
          "7.02, 9.51, 14.49, 24.44, 44.35, 84.16, 163.79", \
          "7.24, 9.73, 14.71, 24.66, 44.57, 84.38, 164.00", \
          "7.67, 10.16, 15.14, 25.09, 45.00, 84.81, 164.44", \
          "8.54, 11.02, 16.00, 25.95, 45.86, 85.67, 165.30", \
          "10.26, 12.75, 17.73, 27.68, 47.59, 87.40, 167.03" \
          );
        }
        cell_fall (delay_template_7x7) {
          values ( \
          "17.03, 18.36, 21.02, 26.34, 36.97, 58.25, 100.80", \
          "17.34, 18.66, 21.32, 26.64, 37.28, 58.56, 101.11", \
          "17.95, 19.28, 21.94, 27.26, 37.90, 59.17, 101.72", \
          "19.18, 20.51, 23.17, 28.49, 39.13, 60.40, 102.95", \
          "21.64, 22.97, 25.63, 30.95, 41.59, 62.87, 105.42", \
          "26.57, 27.90, 30.56, 35.88, 46.51, 67.79, 110.34", \
          "36.42, 37.75, 40.41, 45.73, 56.36, 77.64, 120.19" \
          );
        }
        fall_transition (delay_template_7x7) {
          values ( \
          "6.31, 8.60, 13.18, 22.34, 40.65, 77.28, 150.54", \
          "6.36, 8.65, 13.23, 22.39, 40.70, 77.33, 150.59", \
          "6.46, 8.75, 13.33, 22.49, 40.80, 77.43, 150.69", \
          "6.66, 8.95, 13.53, 22.69, 41.00, 77.63, 150.88", \
          "7.06, 9.35, 13.93, 23.08, 41.40, 78.03, 151.28", \
          "7.85, 10.14, 14.72, 23.88, 42.19, 78.82, 152.08", \
          "9.44, 11.73, 16.31, 25.47, 43.78, 80.41, 153.67" \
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
