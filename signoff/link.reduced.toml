# Link controller, reduced size

[[allow]]
what = "constant_output"
names = ["cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]",
  "cfg_rdata[31]"]
reason = "at reduced size every register word, the ID word included, is zero above bit 25"
