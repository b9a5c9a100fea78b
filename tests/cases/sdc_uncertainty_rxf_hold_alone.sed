# blansko_er.sdc with the setup uncertainty of the registers behind the
# partitions' rxf_* outputs left out, so that they have -hold alone in shift
/set_clock_uncertainty -setup .*\$rxf_clock_pins/d
