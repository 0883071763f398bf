[tasks]
equal
bad

[options]
equal: mode prove
equal: depth 4
bad: mode bmc
bad: depth 132

[engines]
smtbmc yices

[script]
read -formal -sv mark_timer_mutant.sv
bad: chparam -set EXPIRY_B 125 mark_timer_mutant
prep -top mark_timer_mutant

[files]
mark_timer_mutant.sv
