# ==============================================================================
# outline.tcl : tile outline from the synthesized area
# ==============================================================================

# ------------------------------------------------------------------------------
# Sizing rules
# ------------------------------------------------------------------------------
# Scan flops, taps, the clock tree and repair make the placed area about 1.16
# times the synthesized area, and the placed area fills 62% of the core. The
# core keeps the 72 x 99 um proportion of the first estimate.
set placed_growth       1.16
set placed_utilization  0.62
set height_per_width    [expr {99.0 / 72.0}]

# Width on a multiple of the M5 pitch and the site (0.432 um), height on an
# even number of rows (0.54 um), so that an MX copy keeps its rails on the
# top's rows. The core margin of four rows keeps cells clear of the pins.
set width_step          0.432
set height_step         0.54
set core_margin         1.08

# ------------------------------------------------------------------------------
# Synthesized area
# ------------------------------------------------------------------------------
set report_file $::env(REPORTS_DIR)/synth_stat.txt
set report [open $report_file r]
set report_text [read $report]
close $report

set top_pattern "Chip area for top module '\\\\$::env(DESIGN_NAME)': (\[0-9.\]+)"
if {![regexp $top_pattern $report_text -> synth_area]} {
  utl::error FLW 901 "No area for $::env(DESIGN_NAME) in $report_file."
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set core_area   [expr {$synth_area * $placed_growth / $placed_utilization}]
set core_width  [expr {sqrt($core_area / $height_per_width)}]
set core_height [expr {$core_width * $height_per_width}]

set core_width  [expr {ceil($core_width / $width_step) * $width_step}]
set core_height [expr {ceil($core_height / $height_step) * $height_step}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

utl::report [format "Synthesized area      %10.1f um2" $synth_area]
utl::report [format "Expected placed area  %10.1f um2" [expr {$synth_area * $placed_growth}]]
utl::report [format "Core                  %10.3f x %.3f um" $core_width $core_height]
utl::report [format "Die                   %10.3f x %.3f um" $die_width $die_height]
