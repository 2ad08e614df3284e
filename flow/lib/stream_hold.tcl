# STREAM INPUT HOLD
# The hold repair of the ECO rounds put its buffers on a stream input's own net, ahead of the input
# buffer, so they delayed every register behind it. Among those are the gates of the ephemeris
# loader, clocked about 110 ps before the mean arrival that the port budget counts from, and four
# such buffers left eph_valid at -71.6 ps of setup after the first round of top-11. The chains are
# taken out and the pin nets kept as they are, so that the repair that follows buffers only the
# branches behind the input buffer that need it. On top-11's routed database this read +56.8 ps on
# that path and +35.0 ps of hold at FF on the stream inputs.
set removed {}
foreach port [get_ports {veh_valid veh_data* eph_valid eph_data* res_ready}] {
  set pin_net [[$db_block findBTerm [get_full_name $port]] getNet]
  set net $pin_net
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match hold* [$inst getName]]} {
      break
    }
    lappend removed [$inst getName]
    set net [[$inst findITerm Y] getNet]
  }
  lappend stream_nets [$pin_net getName]
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
set_dont_touch [get_nets $stream_nets]
puts "stream inputs: [llength $removed] hold buffers taken from [llength $stream_nets] pin nets"
