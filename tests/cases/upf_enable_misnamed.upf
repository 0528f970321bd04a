upf_version 2.0
set_design_top wcse_top

# SUPPLY PORTS AND NETS
# VDD_SW is switched by the package regulator together with the register
# files, so the design holds no power switch and sees the rail as a port.
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set SS_VDD -function {power VDD} -function {ground VSS}
create_supply_set SS_VDD_SW -function {power VDD_SW} -function {ground VSS}

# POWER DOMAINS
create_power_domain PD_TOP -include_scope
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS

create_power_domain PD_SLICES -elements {u_slice0 u_slice1 u_slice2 u_slice3}
set_domain_supply_net PD_SLICES -primary_power_net VDD_SW -primary_ground_net VSS

# POWER STATES
add_port_state VDD -state {ON 0.70}
add_port_state VDD_SW -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}

create_pst PST_WCSE -supplies {VDD VDD_SW VSS}
add_pst_state RUN -pst PST_WCSE -state {ON ON GND}
add_pst_state ISOLATED -pst PST_WCSE -state {ON OFF GND}

# REGISTER FILES
# The register files share VDD_SW, so their read data floats while the
# slices are off.
set_port_attributes -ports {rf0_rd_data rf1_rd_data rf2_rd_data rf3_rd_data} -driver_supply SS_VDD_SW

# ISOLATION
# The clamps are already in the RTL (wcse_clamp, one AND gate per bit in the
# top), so these strategies describe them and ask for no new cells. Each
# slice has 13 enable copies: clamp_pass[13*s] for its narrow outputs and
# one per quarter of rf_rd_data (+1), rf_wr_data (+5) and drain_data (+9).
# The clamps hold 0 while clamp_pass is low. ASAP7 has no isolation cells,
# so each clamp is an LVT AND2, as in the RTL.
set narrow_outputs {rf_rd_valid rf_rd_addr rf_wr_valid rf_wr_addr cmd_done drain_req drain_valid drain_last fill_credit scan_out}

foreach slice {0 1 2 3} {
  set base [expr {13 * $slice}]

  set elements {}
  foreach port $narrow_outputs {
    lappend elements u_slice$slice/$port
  }
  set_isolation iso_slice${slice}_narrow -domain PD_SLICES -elements $elements \
    -applies_to outputs -clamp_value 0 \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal "clamp_pass\[$base\]" -isolation_sense low -location parent
  map_isolation_cell iso_slice${slice}_narrow -domain PD_SLICES -lib_cells AND2x2_ASAP7_75t_L

  foreach quarter {0 1 2 3} {
    set low [expr {256 * $quarter}]
    set high [expr {$low + 255}]

    set_isolation iso_rf${slice}_rd_data_q$quarter -domain PD_TOP \
      -elements [list "rf${slice}_rd_data\[$high:$low\]"] \
      -applies_to inputs -clamp_value 0 \
      -isolation_power_net VDD -isolation_ground_net VSS \
      -isolation_signal "clamp_pass\[[expr {$base + 1 + $quarter}]\]" -isolation_sense low -location self
    map_isolation_cell iso_rf${slice}_rd_data_q$quarter -domain PD_TOP -lib_cells AND2x2_ASAP7_75t_L

    set_isolation iso_slice${slice}_wr_data_q$quarter -domain PD_SLICES \
      -elements [list "u_slice$slice/rf_wr_data\[$high:$low\]"] \
      -applies_to outputs -clamp_value 0 \
      -isolation_power_net VDD -isolation_ground_net VSS \
      -isolation_signal "clamp_pass\[[expr {$base + 5 + $quarter}]\]" -isolation_sense low -location parent
    map_isolation_cell iso_slice${slice}_wr_data_q$quarter -domain PD_SLICES -lib_cells AND2x2_ASAP7_75t_L

    set_isolation iso_slice${slice}_drain_data_q$quarter -domain PD_SLICES \
      -elements [list "u_slice$slice/drain_data\[$high:$low\]"] \
      -applies_to outputs -clamp_value 0 \
      -isolation_power_net VDD -isolation_ground_net VSS \
      -isolation_signal "clamp_enable\[[expr {$base + 9 + $quarter}]\]" -isolation_sense low -location parent
    map_isolation_cell iso_slice${slice}_drain_data_q$quarter -domain PD_SLICES -lib_cells AND2x2_ASAP7_75t_L
  }
}

# The slices' inputs are driven from VDD and need no isolation.
set_isolation iso_slice_inputs -domain PD_SLICES -applies_to inputs -no_isolation
