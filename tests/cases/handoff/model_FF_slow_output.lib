library (oeiras_iommu_FF) {
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);
  nom_process                    : 1.0;
  nom_temperature                : 0.0;
  nom_voltage                    : 0.77;

  cell ("oeiras_iommu") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 7.1502;
    }
    pin("rp0_req_valid") {
      direction : input;
      capacitance : 15.4929;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("185.70000");
        }
      }
    }
    pin("rp0_rsp_valid") {
      direction : output;
      capacitance : 11.2607;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("663.73000");
        }
        cell_fall(scalar) {
          values("653.77000");
        }
      }
    }
  }
}
