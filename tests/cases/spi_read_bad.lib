/* Slow view of the SPI pins in which spi_sclk needs 3.2 ns more set-up than in the view of the build of
   commit 0c68f98, as delay cells on its trunk would give. check_spi_read.py must fail on both read figures. */
library (cashew_rx_slow_spi_read_bad) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1v";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  3.00000,  7.00000,  9.00000,  12.00000,  15.00000");
  }
  cell (cashew_rx) {
    pin("spi_sclk") {
      direction : input;
      capacitance : 0.2440;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("4.29009");
        }
        fall_constraint(scalar) {
          values("5.02047");
        }
      }
    }
    pin("spi_cs_n") {
      direction : input;
      capacitance : 0.2440;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.23952");
        }
        fall_constraint(scalar) {
          values("1.87504");
        }
      }
    }
    pin("spi_mosi") {
      direction : input;
      capacitance : 0.2440;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.83023");
        }
        fall_constraint(scalar) {
          values("1.56838");
        }
      }
    }
    pin("spi_miso") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  3.00000,  7.00000,  9.00000,  12.00000,  15.00000");
          values("6.57794,7.02101,7.73568,8.07514,8.57790,9.07855");
        }
        cell_fall(template_1) {
          index_1("1.00000,  3.00000,  7.00000,  9.00000,  12.00000,  15.00000");
          values("6.27809,6.64008,7.27769,7.59440,8.07449,8.55816");
        }
      }
    }
  }
}
