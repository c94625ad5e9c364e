# Reads the slice's chain listing, the top's, the slice's netlist and the
# top's, in this order. Each top chain is followed from scan_in to scan_out
# through buffers, inverters, SDFH flops (SI to QN) and the slices' own chains.
# A chain that forks, stops or disagrees with its listing is an error.
FNR == 1 {
  part++
  statement = ""
}

part <= 2 {
  listed[part, $1]++
  next
}

/^ *\/\// {
  next
}

{
  statement = statement " " $0
  if ($0 !~ /; *$/) next
  read_statement(part == 3 ? "slice" : "top", statement)
  statement = ""
}

function trim(text) {
  gsub(/^[ \t]+|[ \t]+$/, "", text)
  return text
}

function fail(message) {
  print "scan chain trace: " message > "/dev/stderr"
  failed = 1
  exit 1
}

function add_load(design, net, load) {
  loads[design, net] = loads[design, net] " " load
}

# NETLIST
function read_statement(design, text,    words, master, inst, rest, pin, conn, bits, n, i) {
  text = trim(text)
  if (text ~ /^module /) {
    split(text, words, /[ (]+/)
    if (design == "slice") slice_module = words[2]
    return
  }
  if (text ~ /^input +\[[0-9]+:0\] +scan_in *;/) {
    split(text, words, /[\[:]/)
    chains[design] = words[2] + 1
    return
  }
  if (text ~ /^assign /) {
    sub(/^assign +/, "", text)
    sub(/ *; *$/, "", text)
    split(text, words, / *= */)
    add_load(design, trim(words[2]), "=" trim(words[1]))
    return
  }
  if (text !~ /^[A-Za-z_][A-Za-z0-9_]* +[^ ]+ *\(/) return
  master = text
  sub(/ .*/, "", master)
  rest = text
  sub(/^[^ ]+ +/, "", rest)
  inst = rest
  sub(/ .*/, "", inst)
  sub(/^[^ ]+ +/, "", rest)
  if (master ~ /^SDF/) cell[design, inst] = "flop"
  else if (master ~ /^(BUF|HB)/) cell[design, inst] = "buffer"
  else if (master ~ /^INV/) cell[design, inst] = "inverter"
  else if (master == slice_module) cell[design, inst] = "slice"
  else return
  while (match(rest, /\.[A-Za-z0-9_]+\([^()]*\)/)) {
    pin = substr(rest, RSTART + 1, RLENGTH - 2)
    rest = substr(rest, RSTART + RLENGTH)
    conn = pin
    sub(/\(.*/, "", pin)
    sub(/^[^(]*\(/, "", conn)
    conn = trim(conn)
    if (cell[design, inst] == "slice") {
      if (pin != "scan_in" && pin != "scan_out") continue
      gsub(/[{}]/, "", conn)
      n = split(conn, bits, /,/)
      for (i = 1; i <= n; i++) {
        if (pin == "scan_in") add_load(design, trim(bits[i]), inst "|" (n - i))
        else output[design, inst "|" (n - i)] = trim(bits[i])
      }
    } else if (pin == "SI" || (pin == "A" && cell[design, inst] != "flop")) {
      add_load(design, conn, inst "|")
    } else if (pin == "QN" || pin == "Y") {
      output[design, inst] = conn
    }
  }
}

# NEXT SCAN PIN
# The flop, slice pin or scan_out port that net reaches through buffers and
# inverters. Functional branches end at other pins and are dropped.
function next_stage(design, net,    depth, stack, inverted, found, n, items, i, inst, kind, count) {
  depth = 1
  stack[1] = net
  inverted[1] = 0
  found = 0
  while (depth > 0) {
    net = stack[depth]
    count = inverted[depth]
    depth--
    if (net ~ /^scan_out\[[0-9]+\]$/) {
      found++
      stage = net
      stage_inverters = count
      continue
    }
    n = split(loads[design, net], items, / /)
    for (i = 1; i <= n; i++) {
      if (items[i] ~ /^=/) {
        stack[++depth] = substr(items[i], 2)
        inverted[depth] = count
        continue
      }
      inst = items[i]
      sub(/\|.*/, "", inst)
      kind = cell[design, inst]
      if (kind == "flop" || kind == "slice") {
        found++
        stage = items[i]
        stage_inverters = count
      } else {
        stack[++depth] = output[design, inst]
        inverted[depth] = count + (kind == "inverter")
      }
    }
  }
  return found
}

# CHAIN
function walk(design, chain,    net, inst, bit, steps, found) {
  net = "scan_in[" chain "]"
  walk_flops = 0
  walk_inverters = 0
  walk_listed = listed[design == "slice" ? 1 : 2, chain]
  walk_slices = ""
  for (steps = 0; steps < 1000000; steps++) {
    found = next_stage(design, net)
    if (found != 1) fail(design " chain " chain ": net " net " reaches " found " scan pins")
    walk_inverters += stage_inverters
    if (stage ~ /^scan_out\[[0-9]+\]$/) return stage
    inst = stage
    sub(/\|.*/, "", inst)
    if (cell[design, inst] == "flop") {
      walk_flops++
      net = output[design, inst]
      continue
    }
    bit = stage
    sub(/.*\|/, "", bit)
    walk_flops += slice_flops[bit]
    walk_inverters += slice_inverters[bit]
    walk_listed += listed[1, bit]
    walk_slices = walk_slices " " inst "/" bit
    net = output[design, stage]
  }
  fail(design " chain " chain " has no end")
}

# LENGTH AND PARITY
# Every SDFH flop and every inverter on the way inverts once.
END {
  if (failed) exit 1
  if (!chains["slice"] || !chains["top"]) fail("a netlist has no scan_in port")
  for (chain = 0; chain < chains["slice"]; chain++) {
    if (walk("slice", chain) != "scan_out[" chain "]") fail("slice chain " chain " ends at " stage)
    if (walk_flops != walk_listed) fail("slice chain " chain ": " walk_flops " flops in the netlist, " walk_listed " listed")
    slice_flops[chain] = walk_flops
    slice_inverters[chain] = walk_inverters
  }
  print "chain flops inverters slice_chains" > table
  for (chain = 0; chain < chains["top"]; chain++) {
    if (walk("top", chain) != "scan_out[" chain "]") fail("top chain " chain " ends at " stage)
    if (walk_flops != walk_listed) fail("top chain " chain ": " walk_flops " flops in the netlist, " walk_listed " listed")
    printf "+length_%d=%d +invert_%d=%d\n", chain, walk_listed, chain, (walk_flops + walk_inverters) % 2
    printf "%d %d %d%s\n", chain, walk_flops, walk_inverters, walk_slices > table
  }
}
