# Netlist and kit-cell models for Icarus, sourced by the own gate-level
# simulations (restart_count, rtl_lockstep).  The caller defines fail().

kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell

# write_gate_netlist ODB OUT LOG: the netlist of a database, with the cells
# that have no signal pins left out
write_gate_netlist() {
  local odb=$1 netlist=$2 log=$3 status
  NETLIST_ODB=$odb NETLIST_OUT=$netlist timeout 900 openroad -no_init -no_splash -threads 2 -exit \
    "$root/scripts/write_netlist.tcl" > "$log" 2>&1
  status=$?
  [ $status -eq 0 ] && [ -s "$netlist" ] || fail "netlist not written (status $status), see $log"
}

# write_kit_models NETLIST DIR NAME: the kit's RVT views once for each
# flavour in the netlist, in DIR, with the UDPs in one file of their own
# because every kit file repeats them
write_kit_models() {
  local netlist=$1 dir=$2 name=$3 flavours flavour file group
  mkdir -p "$dir"
  flavours=$(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//')
  [ -n "$flavours" ] || fail "no kit cells in $netlist"
  echo "$name: cell flavours $(echo $flavours)"
  awk '/^primitive /{name=$2; sub(/\(.*/, "", name); keep=!(name in seen); seen[name]=1; inside=1}
       inside && keep {print}
       /^endprimitive/{inside=0}' "$kit"/asap7sc7p5t_*_RVT_TT_*.v > "$dir/primitives.v"
  [ -s "$dir/primitives.v" ] || fail "no UDPs in the kit's views under $kit"
  for flavour in $flavours; do
    for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v; do
      group=$(basename "$file" | cut -d_ -f2)
      # The kit's flops switch in zero time and the clock tree has no delay
      # here, so a flop late in the tree would take its neighbour's new value
      # on the same edge. Their outputs get 1 ps, at a 1 ps precision,
      # because the bench wants in_ready low 10 ps after rst_core_n falls.
      awk '/^primitive /{inside=1} !inside {print} /^endprimitive/{inside=0}' "$file" |
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
            -e 's/^`timescale 1ns\/10ps/`timescale 1ns\/1ps/' \
            -e 's/^\(\s*\)buf (\(QN\|Q\), /\1buf #(0.001) (\2, /' \
        > "$dir/${group}_${flavour}.v"
    done
  done
}
