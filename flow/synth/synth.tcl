yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set rtl_files $::env(SYNTH_FILES)
set blackboxes $::env(SYNTH_BLACKBOXES)
set delay_target $::env(SYNTH_DELAY_PS)
source $::env(TECH_SETUP)
file mkdir $out

# LIBRARY CELLS
# Standard cells and the register file stay black boxes for the RTL reader.
foreach lib [concat $libs_ss $macro_libs] {
  read_liberty -lib $lib
}

# RTL
# A hardened block is elaborated alone and emptied first, so its instances
# carry no parameters. Its own file is then left out of the level's read.
set slang_args [list --ignore-assertions --no-implicit-memories --threads $::env(SYNTH_THREADS)]
foreach module $blackboxes {
  read_slang --top $module {*}$slang_args {*}$rtl_files
  blackbox $module
  set rtl_files [lsearch -all -inline -not -exact $rtl_files rtl/$module.v]
}
read_slang --top $top {*}$slang_args {*}$rtl_files
hierarchy -check -top $top

# COARSE
synth -top $top -flatten -run :fine

# FINE
# Carries become a Kogge-Stone prefix tree and ABC maps it, with no full or
# half adder cells. The ripple carry that the default map leaves was the
# longest path of the bank's update loop.
techmap -map +/choices/kogge-stone.v t:\$lcu
synth -top $top -noabc -run fine:check
opt_clean -purge

# REGISTER NAMES
# Each flop is named after the RTL register bit it holds, so equivalence
# matches registers by name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# FLOPS
# DFFHQx4 has no scan twin, and only LVT flops are used for their clock to Q.
set seq_lvt [lsearch -inline -glob $libs_ss *SEQ_LVT_SS*]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lvt {*}$dont_use_args
opt_clean

# LOGIC
# Logic is mapped to LVT alone. Given both flavours, ABC took RVT cells onto
# the update loop and lost about 200 ps there. RVT comes back where the
# layout has slack.
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"           ;# four BUFx2 inputs
close $channel
set liberty_args {}
foreach lib [lsearch -all -inline -glob $libs_ss *_LVT_*] {
  lappend liberty_args -liberty $lib
}

# The default script is followed by SOP balancing and a resynthesis before
# mapping. Against the default alone it took the bank's update loop from
# 790 to 610 ps and the top's write counter path from 1070 to 830 ps.
set abc_script [join {
  strash "&get -n" "&fraig -x" &put scorr dc2 strash "&get -n" "&dch -f"
  "&if -g -K 6" &synch2 "&nf {D}" &put buffer "upsize {D}" "dnsize {D}" "stime -p"
} ";"]
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $delay_target -script +[string map {" " ","} $abc_script]
opt_clean

# TIES AND PORT BUFFERS
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# CHECKS
check -assert -mapped
set stat_args {}
foreach lib [concat $libs_ss $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_cells.txt stat -top $top {*}$stat_args

# NETLIST
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
