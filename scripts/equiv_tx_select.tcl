set root $::env(DENC_ROOT)
set gold_files [list $::env(EQUIV_GOLD_SELECT)]
set gate_files $::env(EQUIV_GATE_SELECT)

# Each level is elaborated twice, once with the frozen select and once with
# the paired one, and every output and register is matched by name.
proc elaborate {name top files} {
  global root
  yosys design -reset
  yosys read_slang $root/rtl/denc_pkg.sv {*}$files $root/rtl/top/denc_tx_arbiter.sv --top $top
  yosys hierarchy -check -top $top
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys rename $top $name
  yosys design -stash $name
}

proc prove {top} {
  global gold_files gate_files
  elaborate gold $top $gold_files
  elaborate gate $top $gate_files
  yosys design -reset
  yosys design -copy-from gold -as gold gold
  yosys design -copy-from gate -as gate gate
  yosys equiv_make gold gate equiv
  yosys hierarchy -top equiv
  yosys select -assert-min 1 t:\$equiv
  yosys equiv_simple
  yosys equiv_induct
  yosys equiv_status -assert
  puts "PASS  equivalence $top"
}

# SELECT AND ITS USE IN THE ARBITER
prove denc_tx_select
prove denc_tx_arbiter
