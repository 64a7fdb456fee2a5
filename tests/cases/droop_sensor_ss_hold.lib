/* ==========================================================================
   droop_sensor_ss_hold.lib: bad SS view, hold typed as 4 ps
   ========================================================================== */

library (droop_sensor_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1, ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);

  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

  default_max_transition : 320;
  default_cell_leakage_power : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;

  lu_table_template (load_template_5) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1.0, 2.5, 5.0, 10.0, 20.0");
  }

  type (bus_8) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (bus_10) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  cell (droop_sensor) {
    area : 1200;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    /* The 3 mA supply current is left out of this view. It is added at
       integration as a fixed macro power, so that it is counted once. */
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    /* ------------------------------------------------------------ clock */
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    /* ------------------------------------------------------------ thresholds */
    bus (thr_droop) {
      bus_type : bus_8;
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("180"); }
        fall_constraint (scalar) { values ("180"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("4"); }
        fall_constraint (scalar) { values ("4"); }
      }
    }
    bus (thr_temp) {
      bus_type : bus_10;
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("180"); }
        fall_constraint (scalar) { values ("180"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("4"); }
        fall_constraint (scalar) { values ("4"); }
      }
    }

    /* ------------------------------------------------------------ temperature code */
    /* The code is valid 300 ps after the rising clock at the full rated load. */
    bus (temp_code) {
      bus_type : bus_10;
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (load_template_5) { values ("277.2, 279.0, 282.0, 288.0, 300.0"); }
        cell_fall (load_template_5) { values ("277.2, 279.0, 282.0, 288.0, 300.0"); }
        rise_transition (load_template_5) { values ("14.4, 18.0, 24.0, 36.0, 60.0"); }
        fall_transition (load_template_5) { values ("14.4, 18.0, 24.0, 36.0, 60.0"); }
      }
    }

    /* ------------------------------------------------------------ droop alarm */
    /* The alarm has no clock. Its arc runs from the droop threshold, which sets
       the comparator's trip level, and gives the code outputs' driver with no
       intrinsic delay, since the datasheet gives no response time. Without an
       arc the pin was an ideal source, with no transition and no load delay.
       The cluster's set_max_delay -from this pin starts its bound here and
       breaks the threshold paths through it. */
    pin (alarm) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "thr_droop";
        timing_type : combinational;
        timing_sense : non_unate;
        cell_rise (load_template_5) { values ("1.2, 3.0, 6.0, 12.0, 24.0"); }
        cell_fall (load_template_5) { values ("1.2, 3.0, 6.0, 12.0, 24.0"); }
        rise_transition (load_template_5) { values ("14.4, 18.0, 24.0, 36.0, 60.0"); }
        fall_transition (load_template_5) { values ("14.4, 18.0, 24.0, 36.0, 60.0"); }
      }
    }
  }
}
