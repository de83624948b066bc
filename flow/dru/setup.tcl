# ============================================================================
# setup.tcl : unit floorplan values
# ============================================================================

namespace eval ::plan {

  # --------------------------------------------------------------------------
  # Lanes
  # --------------------------------------------------------------------------

  variable macro_master dru_lane
  variable lane_width   1190.0
  variable lane_height  1810.0
  variable lane_pitch   1230.0

  # wrapper  orientation  x      y
  variable lanes {
    u_lane0  R0             40.0  150.0
    u_lane1  R0           1270.0  150.0
    u_lane2  R0           2500.0  150.0
    u_lane3  R0           3730.0  150.0
  }

  # Top logic strip along the south edge
  variable strip {40.0 0.0 4920.0 150.0}

  # --------------------------------------------------------------------------
  # Pins
  # --------------------------------------------------------------------------

  # Stripe groups on the south edge, inputs in the west half and outputs in
  # the east half, in stripe order and LSB first
  variable south_layer Metal2
  variable south_pitch 4.80

  variable inputs  {}
  variable outputs {}
  foreach stripe {0 1 2 3} {
    lappend inputs [list in${stripe}_valid in${stripe}_disparity in${stripe}_confidence \
                         in${stripe}_guide in${stripe}_line_start in${stripe}_frame_start \
                         in${stripe}_packet]
    lappend outputs [list out${stripe}_valid out${stripe}_data out${stripe}_packet]
  }

  # Clock, reset and scan on the west edge, south to north
  variable west_layer Metal3
  variable west_pitch 2.52
  variable west_start 10.08
  variable west_pins  {clk rst_n test_mode scan_en scan_in scan_out}

  # Groups in their order along each edge, within the extent given in um
  variable pin_order [list \
    [list south 0.0    2470.0 {*}$inputs] \
    [list south 2470.0 4940.0 {*}$outputs] \
    [list west  0.0    1980.0 $west_pins]]

  # --------------------------------------------------------------------------
  # Targets
  # --------------------------------------------------------------------------

  # Top cells over the strip
  variable utilization_region $strip
  variable utilization_range  {0.05 0.70}
  variable signal_top_layer   TopMetal1

  # --------------------------------------------------------------------------
  # Scan chains
  # --------------------------------------------------------------------------

  # The unit's own chains by port bit (the lanes' chains pass through bits 4
  # to 19), the strip pitch in um of the serpentine order, and the
  # synchronizer first stages that must not end a chain
  variable scan_chains        {0 1 2 3}
  variable scan_strip         30.0
  variable scan_keep_off_last {u_reset_sync.stage1_q*}
}

# Wrapper, orientation and lower left corner of each lane, in um
proc ::plan::blocks {} {
  return $::plan::lanes
}

# Channels between the lanes, the west and east margins and the band above
proc ::plan::keepouts {} {
  variable lanes
  variable lane_width
  variable lane_height
  set boxes {}
  set previous ""
  foreach {wrapper orient x y} $lanes {
    if {$previous ne ""} {
      lappend boxes [list $previous $y $x [expr {$y + $lane_height}]]
    }
    set previous [expr {$x + $lane_width}]
  }
  lassign [lrange $lanes 0 3] first_wrapper first_orient first_x first_y
  set die [[ord::get_db_block] getDieArea]
  set die_width  [dbu_to_microns [$die dx]]
  set die_height [dbu_to_microns [$die dy]]
  lappend boxes [list 0.0 0.0 $first_x $die_height]
  lappend boxes [list $previous 0.0 $die_width $die_height]
  lappend boxes [list 0.0 [expr {$first_y + $lane_height}] $die_width $die_height]
  return $boxes
}
