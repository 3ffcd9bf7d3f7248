# TopMetal2 space beside a wide line: the kit's TM2.bR, a recommended rule of its design rules
# (TopMetal2 section: 5.0 um between TopMetal2 lines where at least one is wider than 5.0 um and
# the parallel run is more than 50.0 um).
#
# The kit's deck writes the rule as a separation between TopMetal2 and its own wide parts, which
# this KLayout (0.30) reports as no marker even for two 10 um lines 4 um apart over 100 um
# (tests/drc_samples.py, tm2_bad.gds). Here the space of TopMetal2 to itself is taken over runs
# of more than 50 um, and the pairs that touch a part wider than 5.0 um are kept. Markers go to
# $report. Run by scripts/tm2_wide_space.py.

source($input, $topcell)
report("TopMetal2 space beside a wide line", $report)
deep
threads(($threads || 1).to_i)

topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
pairs = topmetal2.space(5.0.um, projection_limits(50.001.um, nil))
pairs.interacting(wide).output("TM2.bR", "Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")
puts "tm2_wide_space: #{topmetal2.count} TopMetal2 shapes, #{wide.count} wide parts"
