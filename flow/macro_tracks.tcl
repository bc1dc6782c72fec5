# ======================================================================
# macro_tracks.tcl  Offsets of a macro's signal pins from the tracks
# ======================================================================

# Distance in dbu from the centre of each of an instance's signal pins on
# a horizontal layer to the nearest track of that layer, as a dict of
# distance -> pin count. A pin whose centre is on a track has distance 0.
# Errors if the layer has no track grid or the instance no such pin.
proc pin_track_offsets {inst layer_name} {
  set block [ord::get_db_block]
  set layer [tech_layer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no track grid on $layer_name"
  }
  set tracks [$grid getGridY]
  set first  [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $first}]
  set offsets [dict create]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set on_layer 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          set on_layer 1
        }
      }
    }
    if {!$on_layer} {
      continue
    }
    # The macros' signal pins are single rectangles, so the placed pin's
    # bounding box is the pin.
    set placed [$iterm getBBox]
    set centre [expr {([$placed yMin] + [$placed yMax]) / 2}]
    set offset [expr {($centre - $first) % $pitch}]
    dict incr offsets [expr {min($offset, $pitch - $offset)}]
  }
  if {[dict size $offsets] == 0} {
    error "[$inst getName] has no signal pin on $layer_name"
  }
  return $offsets
}
