[tasks]
prove
bmc

[options]
multiclock on
timeout 7200
prove: mode prove
bmc: mode bmc
bmc: depth 20

[engines]
prove: abc pdr
bmc: smtbmc yices

[script]
read_rtlil wrapper.il
prep -top wrapper
clk2fflogic
setundef -init -zero

[files]
wrapper.il
