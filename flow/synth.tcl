# Link block synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# Read cells and macros as black boxes
source $::env(SCRIPTS_DIR)/synth_stdcells.tcl

# Read the RTL
set slang_args [list --top $::env(DESIGN_NAME) -D SYNTHESIS --ignore-assertions]
foreach macro $::env(LINK_MACROS) {
  lappend slang_args --blackboxed-module $macro
}
if { [env_var_exists_and_non_empty LINK_PARAMS] } {
  set params [open $::env(LINK_PARAMS)]
  foreach line [split [read $params] "\n"] {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    if { ![regexp {^(\w+)\s*=\s*(\S+)$} $line -> name value] } {
      error "$::env(LINK_PARAMS): cannot read '$line'"
    }
    puts "Parameter $name = $value"
    lappend slang_args -G $name=$value
  }
  close $params
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN_NAME)
yosys proc

# Mark the nets that registers drive
# Flattening leaves several names on a register's output, and the one that
# opt_clean keeps can be the parent's name for it. The marked name wins, so
# a register keeps the path where it is declared.
setattr -set link_register 1 {t:$*dff*} {%x:+[Q]} {t:$*dff*} %d

# Elaborate and flatten
# Registers after a memory read stay registers, so that they keep their names.
set adders $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -nordff -top $::env(DESIGN_NAME) -run :fine -extra-map $adders

# Map to gates
synth -top $::env(DESIGN_NAME) -run fine: -noabc -extra-map $adders
chformal -remove
delete t:\$print

# Split buses so that every register bit has its own net
splitnets

# Fold synchronous resets into the enable
# The ASAP7 flops have neither a synchronous reset nor an enable. Without this
# step clockgate would skip every bank whose reset overrides its enable.
dfflegalize \
  -cell {$_DFF_P_} 01 -cell {$_DFF_N_} 01 \
  -cell {$_DFFE_PP_} 01 -cell {$_DFFE_NP_} 01 \
  -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01 \
  -cell {$_DFF_NN0_} 01 -cell {$_DFF_NN1_} 01 \
  -cell {$_DFFE_PN0P_} 01 -cell {$_DFFE_PN1P_} 01 \
  -cell {$_DFFE_NN0P_} 01 -cell {$_DFFE_NN1P_} 01

# Gate register banks that share an enable
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(LINK_CLOCK_GATE_MIN)

# Name each register after the net it drives
yosys rename -wire -suffix _reg t:*DFF*
yosys cd $::env(DESIGN_NAME)
foreach cell [tee -q -s result.string select -list t:*DFF*] {
  set name [join [lrange [split $cell /] 1 end] /]
  if { [regexp {^(.*)\[(\d+)\]_reg$} $name -> base bit] } {
    yosys rename $name "${base}_reg\[$bit\]"
  }
}
yosys cd ..

# Stop on a register without a name
set unnamed [tee -q -s result.string select -list t:*DFF* {n:$*} %i]
if { $unnamed ne "" } {
  error "registers without a name: $unnamed"
}
opt_clean -purge

# Map flops and latches
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# Map logic
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
