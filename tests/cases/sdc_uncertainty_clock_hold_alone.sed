# er_channel.sdc with its clocks' setup uncertainty left out, so that every
# clock has -hold alone
/set_clock_uncertainty -setup .*\$clock$/d
