# The router's repair buffers nets into or over hardened blocks against crosstalk unless told
# not to. No limit of the project asks for it, so a level that sets CROSSTALK_REPAIR to 0 goes
# without.
if {[info exists ::env(CROSSTALK_REPAIR)] && $::env(CROSSTALK_REPAIR) eq "0"} {
  set_signoff_parts -noise_cures 0
  puts "router settings: crosstalk repair off"
}
