# Power intent of sge_top (IEEE 1801)

upf_version 2.1
set_design_top sge_top

# Supplies
# The board regulator switches VDD_SW, so the design holds no power switch.
create_supply_port VDD_AO -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD_AO
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set SS_AO -function {power VDD_AO} -function {ground VSS}
create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}

# Power domains
create_power_domain PD_AO -include_scope -supply {primary SS_AO}
create_power_domain PD_SW -elements {u_slice0 u_slice1 u_slice2 u_slice3} -supply {primary SS_SW}

# Power states
# Voltages in V at the SS, TT and FF corners
add_port_state VDD_AO -state {ON 0.63 0.70 0.77}
add_port_state VDD_SW -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0}

create_pst PST_SGE -supplies {VDD_AO VDD_SW VSS}
add_pst_state RUN -pst PST_SGE -state {ON ON GND}
add_pst_state SLICES_OFF -pst PST_SGE -state {ON OFF GND}

# Slice outputs by destination
set top_ports {axr_arvalid axr_arid axr_araddr axr_arlen axr_arsize axr_arburst axr_arcache axr_arprot axr_rready
  busy chain_busy}
set inner_top_ports {wk_in_ready rs_out_valid rs_out_data}
set inner_chain_ports {wk_out_valid wk_out_data rs_in_ready}
set outer_chain_ports {wk_in_ready rs_out_valid rs_out_data wk_out_valid wk_out_data rs_in_ready}

array set port_width {
  axr_arvalid 1 axr_arid 7 axr_araddr 40 axr_arlen 8 axr_arsize 3 axr_arburst 2 axr_arcache 4 axr_arprot 3
  axr_rready 1 busy 1 chain_busy 1 wk_in_ready 1 rs_out_valid 1 rs_out_data 280 scan_out 16
}

# Clamp cells of sge_iso_clamp: u_iso/u_s<N>_<port> for one bit, u_iso/g_s<N>_<port>[<bit>]/u_cell for a bus.
# The read-port names drop their axr_ prefix.
proc clamp_cells {slice ports} {
  global port_width

  set cells {}
  foreach port $ports {
    set name s${slice}_[string map {axr_ {}} $port]
    if {$port_width($port) == 1} {
      lappend cells u_iso/u_$name
    } else {
      for {set bit 0} {$bit < $port_width($port)} {incr bit} {
        lappend cells [format {u_iso/g_%s[%d]/u_cell} $name $bit]
      }
    }
  }
  return $cells
}

set clamped {}
set clamps {}
set scan_outputs {}
set scan_clamps {}
set chain_outputs {}

foreach slice {0 1 2 3} {
  if {$slice == 1 || $slice == 2} {
    set ports [concat $top_ports $inner_top_ports]
    set chain $inner_chain_ports
  } else {
    set ports $top_ports
    set chain $outer_chain_ports
  }

  foreach port $ports {
    lappend clamped u_slice$slice/$port
  }
  lappend clamps {*}[clamp_cells $slice $ports]

  lappend scan_outputs u_slice$slice/scan_out
  lappend scan_clamps {*}[clamp_cells $slice scan_out]

  foreach port $chain {
    lappend chain_outputs u_slice$slice/$port
  }
}

# Isolation
# The enable is iso_n, a register of sge_pwr_ctrl that is always the complement of iso_en.
# It is active low: iso_n = 0 closes every clamp, and an AND2 then drives 0.
set_isolation ISO_SW -domain PD_SW -applies_to outputs -location parent -elements $clamped \
  -isolation_supply SS_AO -clamp_value 0 -isolation_signal u_pwr/iso_n -isolation_sense low

# Timing repair may size a clamp or change its threshold flavour; each is still an AND2 on the always-on supply.
set clamp_cells {}
foreach drive {x2 x4 x6} {
  foreach flavour {R L SL} {
    lappend clamp_cells AND2${drive}_ASAP7_75t_$flavour
  }
}

use_interface_cell CLAMP_SW -strategy ISO_SW -domain PD_SW -lib_cells $clamp_cells -inst $clamps

# The scan-out clamps take scan_iso_n = iso_n | scan_mode. They follow iso_n in functional mode and are
# transparent in shift (scan_mode = 1), so each slice's chains can be shifted whatever the power state.
set_isolation ISO_SW_SCAN -domain PD_SW -applies_to outputs -location parent -elements $scan_outputs \
  -isolation_supply SS_AO -clamp_value 0 -isolation_signal u_iso/scan_iso_n -isolation_sense low

use_interface_cell CLAMP_SW_SCAN -strategy ISO_SW_SCAN -domain PD_SW -lib_cells $clamp_cells \
  -inst $scan_clamps

# Chain nets between two slices
# Both ends lose power together. The outer slices' wk_out_valid, wk_out_data and rs_in_ready have no load.
set_isolation ISO_SW_CHAIN -domain PD_SW -no_isolation -elements $chain_outputs
