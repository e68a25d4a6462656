/* ====================================================================== */
/* es_pll_ss.lib: PLL timing view, slow corner                            */
/* ====================================================================== */

library (es_pll_ss) {
  delay_model             : table_lookup;
  time_unit               : "1ps";
  voltage_unit            : "1V";
  current_unit            : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit      : "1pW";
  capacitive_load_unit (1, ff);

  nom_process     : 1;
  nom_temperature : 100;
  nom_voltage     : 0.63;
  voltage_map (VDDA, 0.63);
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

  operating_conditions (PVT_0P63V_100C) {
    process     : 1;
    temperature : 100;
    voltage     : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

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
          "33.19, 35.78, 40.97, 51.34, 72.07, 113.54, 196.49", \
          "33.79, 36.38, 41.57, 51.94, 72.67, 114.14, 197.09", \
          "34.99, 37.58, 42.77, 53.14, 73.87, 115.34, 198.29", \
          "37.39, 39.98, 45.17, 55.54, 76.27, 117.74, 200.69", \
          "42.19, 44.78, 49.97, 60.34, 81.07, 122.54, 205.49", \
          "51.79, 54.38, 59.57, 69.94, 90.67, 132.14, 215.09", \
          "70.99, 73.58, 78.77, 89.14, 109.87, 151.34, 234.29" \
          );
        }
        rise_transition (delay_template_7x7) {
          values ( \
          "12.71, 17.32, 26.53, 44.96, 81.83, 155.56, 303.01", \
          "12.81, 17.42, 26.63, 45.06, 81.93, 155.66, 303.11", \
          "13.01, 17.62, 26.83, 45.26, 82.13, 155.86, 303.31", \
          "13.41, 18.02, 27.23, 45.66, 82.53, 156.26, 303.71", \
          "14.21, 18.82, 28.03, 46.46, 83.33, 157.06, 304.51", \
          "15.81, 20.42, 29.63, 48.06, 84.93, 158.66, 306.11", \
          "19.01, 23.62, 32.83, 51.26, 88.13, 161.86, 309.31" \
          );
        }
        cell_fall (delay_template_7x7) {
          values ( \
          "31.53, 33.99, 38.92, 48.77, 68.47, 107.87, 186.66", \
          "32.10, 34.56, 39.49, 49.34, 69.04, 108.44, 187.23", \
          "33.24, 35.70, 40.63, 50.48, 70.18, 109.58, 188.37", \
          "35.52, 37.98, 42.91, 52.76, 72.46, 111.86, 190.65", \
          "40.08, 42.54, 47.47, 57.32, 77.02, 116.42, 195.21", \
          "49.20, 51.66, 56.59, 66.44, 86.14, 125.54, 204.33", \
          "67.44, 69.90, 74.83, 84.68, 104.38, 143.78, 222.57" \
          );
        }
        fall_transition (delay_template_7x7) {
          values ( \
          "11.69, 15.93, 24.41, 41.37, 75.28, 143.11, 278.77", \
          "11.78, 16.02, 24.50, 41.46, 75.37, 143.20, 278.86", \
          "11.97, 16.21, 24.69, 41.64, 75.56, 143.39, 279.05", \
          "12.34, 16.57, 25.05, 42.01, 75.93, 143.76, 279.42", \
          "13.07, 17.31, 25.79, 42.75, 76.66, 144.49, 280.15", \
          "14.54, 18.78, 27.26, 44.22, 78.13, 145.96, 281.62", \
          "17.49, 21.73, 30.21, 47.16, 81.08, 148.91, 284.57" \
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
