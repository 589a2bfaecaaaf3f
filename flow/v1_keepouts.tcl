# v1 keep-outs
# The V1 cuts inside the clock gates get a V1 blockage 5 nm larger on every
# side while the router runs. The technology LEF gives V1 only an 18 nm
# spacing, so the router put a via on the CLK pin of ICGx8DC 20 nm corner to
# corner from a cut inside the cell, where the rule manual asks 23 nm between
# two cuts with M2 end caps (V1.S.2). From 18 nm off a 5 nm blockage the
# nearest corner lies 23.5 nm away, and a wider blockage would also push away
# the router's normal 25.5 nm diagonal vias. Only the gates get them, since
# the case comes from the access point of the gate's CLK pin, which lies
# beside that cut in every instance. Around every cell's cuts the router held
# 253,505 blockages, most of them in the scan flops, and each is an object of
# its own in every routing worker that covers it.
# The caller removes the blockages before it writes the database.
proc add_v1_keepouts {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer V1]
  set margin 5
  set cuts [dict create]
  set keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    if {![dict exists $cuts $master]} {
      set boxes {}
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes $box
        }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $layer} {
              lappend boxes $box
            }
          }
        }
      }
      dict set cuts $master $boxes
    }
    set transform [$inst getTransform]
    foreach box [dict get $cuts $master] {
      set low [odb::new_Point [$box xMin] [$box yMin]]
      set high [odb::new_Point [$box xMax] [$box yMax]]
      $transform apply $low
      $transform apply $high
      lappend keepouts [odb::dbObstruction_create $block $layer \
        [expr {min([$low getX], [$high getX]) - $margin}] \
        [expr {min([$low getY], [$high getY]) - $margin}] \
        [expr {max([$low getX], [$high getX]) + $margin}] \
        [expr {max([$low getY], [$high getY]) + $margin}]]
    }
  }
  return $keepouts
}
