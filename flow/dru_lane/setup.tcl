# ============================================================================
# setup.tcl : lane partition floorplan values
# ============================================================================

namespace eval ::plan {

  # --------------------------------------------------------------------------
  # Macros
  # --------------------------------------------------------------------------

  variable macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
  variable macro_x      10.00

  # wrapper      orientation  y of lower edge
  variable macros {
    u_row_store  R0           400.00
    u_hist0      MX           611.34
    u_hist1      R0          1002.68
    u_hist2      MX          1214.02
    u_hist3      R0          1605.36
  }

  # Halos in um. The pin edge is the south edge in R0 and the north edge in MX.
  variable halo_pin_edge  10.0
  variable halo_back_edge 10.0
  variable halo_west_end  10.0
  variable halo_east_end  20.0

  # --------------------------------------------------------------------------
  # Pins, all on the south edge, west to east
  # --------------------------------------------------------------------------

  variable pin_layer Metal2
  variable pin_pitch 4.80
  variable pin_end   19.20

  variable pins_west {
    pix_valid pix_disparity pix_confidence pix_guide pix_line_start pix_frame_start
  }
  variable pins_middle {
    cfg_stripe_width cfg_first_own cfg_min_weight cfg_band_threshold
    cfg_band_ref0 cfg_band_ref1 cfg_class_thresholds
    bist_enable bist_hold bist_mem_enable bist_write bist_read bist_addr
    bist_data bist_clear bist_fail
    scan_in scan_out scan_en test_mode clk rst_n
  }
  variable pins_east {
    res_valid res_data
  }

  # Groups in their order along each edge, with the edge's extent in um
  variable pin_order [list [list south 0.0 1190.0 $pins_west $pins_middle $pins_east]]

  # --------------------------------------------------------------------------
  # Targets
  # --------------------------------------------------------------------------

  # Macros and cells over the core
  variable utilization_range {0.45 0.60}
  variable signal_top_layer  Metal5

  # --------------------------------------------------------------------------
  # Scan chains
  # --------------------------------------------------------------------------

  # Chains by port bit, the strip pitch in um of the serpentine order, and
  # the synchronizer first stages that must not end a chain
  variable scan_chains        {0 1 2 3}
  variable scan_strip         30.0
  variable scan_keep_off_last {u_reset.stage_q*}
}

# Wrapper, orientation and lower left corner of each macro, in um
proc ::plan::blocks {} {
  variable macro_x
  variable macros
  set sites {}
  foreach {wrapper orient y} $macros {
    lappend sites $wrapper $orient $macro_x $y
  }
  return $sites
}

# Halo boxes in um around the table's macro sites
proc ::plan::keepouts {} {
  variable macro_master
  variable macro_x
  variable macros
  set master [[ord::get_db] findMaster $macro_master]
  set width  [dbu_to_microns [$master getWidth]]
  set height [dbu_to_microns [$master getHeight]]
  set boxes  {}
  foreach {wrapper orient y} $macros {
    if {$orient eq "R0"} {
      set below $::plan::halo_pin_edge
      set above $::plan::halo_back_edge
    } else {
      set below $::plan::halo_back_edge
      set above $::plan::halo_pin_edge
    }
    lappend boxes [list [expr {$macro_x - $::plan::halo_west_end}] [expr {$y - $below}] \
                        [expr {$macro_x + $width + $::plan::halo_east_end}] \
                        [expr {$y + $height + $above}]]
  }
  return $boxes
}
