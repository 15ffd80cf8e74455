set root $::env(DENC_ROOT)
set gold_files [list $::env(EQUIV_GOLD_SELECT)]
set gate_files $::env(EQUIV_GATE_SELECT)
set levels $::env(EQUIV_LEVELS)

# The slice, the memories and the clock gates are boxes. Each is cut out
# with its pins turned into ports, which then match by name, because the
# induction has no model of a box.
set boxes {denc_slice fakeram_256x64 fakeregfile_128x64 ICGx2_ASAP7_75t_L}
set common_files [concat $root/rtl/denc_pkg.sv \
  [lsort [glob $root/rtl/common/*.sv]] \
  [lsort [glob $root/rtl/slice/*.sv]] \
  [lsearch -all -inline -not -regexp [lsort [glob $root/rtl/top/*.sv]] {denc_tx_(select|pair)\.sv$}] \
  [lsort [glob $root/models/*.sv]]]

# Each level is elaborated twice, once with the frozen select and once with
# the paired one, and every output and register is matched by name.
proc elaborate {name top select_files} {
  global common_files boxes
  yosys design -reset
  yosys read_slang {*}$common_files {*}$select_files --top $top \
    {*}[concat {*}[lmap box $boxes {list --blackboxed-module $box}]]
  yosys hierarchy -check -top $top
  yosys proc
  yosys async2sync
  yosys flatten
  yosys expose -evert {*}[lmap box $boxes {string cat t: $box}]
  yosys memory -nomap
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

  # equiv_simple proves every cell of all three levels. A cell that it
  # leaves fails the check instead of going on to equiv_induct, which takes
  # tens of minutes on the whole top when the select is wrong.
  yosys equiv_simple
  yosys equiv_status -assert
  puts "PASS  equivalence $top"
}

# SELECT, ARBITER AND TOP
foreach level $levels {
  prove $level
}
