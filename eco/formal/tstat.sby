[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 60
multiclock on
prove: aigsmt z3

[engines]
prove: abc pdr
cover: smtbmc z3

[script]
read_slang c2c_pkg.sv c2c_sync.sv trk_stat.sv ring_bridge.sv tstat_formal.sv --top tstat_formal
prep -top tstat_formal

[files]
c2c_pkg.sv
c2c_sync.sv
trk_stat.sv
ring_bridge.sv
tstat_formal.sv
