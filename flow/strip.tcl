# STRIP
set strip_height 94.0
set south_band 25.0                ;# top band under the slices
set north_band 3.0                 ;# top band over the slices

# Both sides of a slice carry the partial-sum pins over this span of heights
# above its south edge, so every hop crosses its 2 um gap straight. The
# correlator, which starts at the strip's south edge, adds the south band.
set psum_span {30.0 50.0}
