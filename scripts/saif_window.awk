# ============================================================================
# saif_window.awk : SAIF of a dump window, timed over that window
# ============================================================================

# Verilator's SAIF counts toggles and high time from the first dump, but
# gives the whole run as its duration and counts the time before the dump
# as low. Activity read from it would be diluted by the time before the
# window. Here the duration becomes the window, each net's low time the
# rest of the window, and the one toggle that the first dump gives a net
# which then stays at one value is taken out.
#
#   awk -v window_ns=NS -f scripts/saif_window.awk IN.saif IN.saif > OUT.saif

function fail(text) {
  print "FAIL  idle power: " text > "/dev/stderr"
  failed = 1
  exit 1
}

# A net line, split into its name and its six counts
function net_line(line) {
  if (line !~ /^ *\([^ ()]+ \(T0 [0-9]+\) \(T1 [0-9]+\) \(TZ [0-9]+\) \(TX [0-9]+\) \(TB [0-9]+\) \(TC [0-9]+\)\)$/)
    return 0
  match(line, /^ *\(/)
  lead = substr(line, 1, RLENGTH)
  split(substr(line, RLENGTH + 1), field, /[ ()]+/)
  name = field[1]
  t1 = field[5]; tz = field[7]; tx = field[9]; tb = field[11]; tc = field[13]
  return 1
}

BEGIN {
  if (window_ns !~ /^[0-9.]+$/ || window_ns <= 0)
    fail("window '" window_ns "' ns is not a positive time")
}

# First pass: the window is the longest time that a net spent at a known
# value, which is the whole window for a net held at one.
FNR == NR {
  if (/^\(TIMESCALE /)
    timescale = $0
  if (net_line($0)) {
    nets++
    if (t1 + tz + tx > window)
      window = t1 + tz + tx
  }
  next
}

FNR == 1 {
  if (!nets)
    fail("activity file " FILENAME " is empty or holds no net")
  if (timescale != "(TIMESCALE 1ps)")
    fail(FILENAME " is not in ps")
  if (window / 1000.0 - window_ns > 0.1 || window_ns - window / 1000.0 > 0.1)
    fail(sprintf("%s covers %.3f ns, the run printed a window of %s ns", FILENAME, window / 1000.0, window_ns))
}

/^\(DURATION [0-9]+\)$/ {
  print "(DURATION " window ")"
  next
}

{
  if (net_line($0)) {
    if (tc == 1 && tz == 0 && tx == 0 && (t1 == 0 || t1 == window)) {
      tc = 0
      dropped++
    }
    printf "%s%s (T0 %d) (T1 %d) (TZ %d) (TX %d) (TB %d) (TC %d))\n", lead, name, window - t1 - tz - tx, t1, tz, tx, tb, tc
  } else if ($0 ~ /^ *\(?(NET|INSTANCE|SAIFILE|SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE)( |$)/ \
             || $0 ~ /^ *\)? *$/ || $0 ~ /^\/\//) {
    print
  } else {
    fail(FILENAME " line " FNR " unparsed: " $0)
  }
}

END {
  if (!failed && !nets)
    fail("activity file " ARGV[1] " is empty or holds no net")
  if (!failed)
    printf "window %.3f ns, %d nets, %d first-dump toggles taken out\n", window / 1000.0, nets, dropped > "/dev/stderr"
}
