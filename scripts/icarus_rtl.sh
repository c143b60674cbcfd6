# The RTL in a form that Icarus elaborates, sourced by the own RTL
# simulations (four_state, rtl_lockstep).  The caller defines root and fail().
#
# Icarus 13 does not elaborate a packed multi-dimensional array indexed by
# a variable, which the demux and the IFFT use.  Those two modules are
# elaborated by Yosys's SystemVerilog reader (read_slang, the reader that
# synthesis uses), written back as Verilog without optimization, and
# simulated in that form; every other module is simulated from its RTL.
# The written form is more pessimistic than the RTL in one way: an 'if'
# on an unknown condition becomes a multiplexer that gives X where the
# RTL takes the else branch.

# modules that Icarus cannot elaborate from their RTL
ELABORATED=(dsctx_demux dsctx_ifft)

# icarus_rtl RTL_DIR OUT NAME: writes OUT/elaborated.v and sets the array
# icarus_sources to it and the RTL files of every other module
icarus_rtl() {
  local rtl=$1 out=$2 name=$3 taps module source base skip written wanted status
  local sources=("$rtl"/*.sv) tops=()
  [ -f "${sources[0]}" ] || fail "no RTL in '$rtl'"
  echo "$name: RTL from $rtl, ${#sources[@]} files"

  # the parameter that the top passes to both modules
  taps=$(sed -n 's/^ *parameter int TAPS *= *\([0-9][0-9]*\).*/\1/p' "$rtl/dsctx.sv" | head -1)
  [ -n "$taps" ] || fail "no 'parameter int TAPS' in $rtl/dsctx.sv"
  for module in "${ELABORATED[@]}"; do
    grep -q "^  dsctx_${module#dsctx_} #($" "$rtl/dsctx.sv" || fail "$module is not instantiated with parameters in dsctx.sv"
  done

  # elaborate the listed modules with the top's parameter
  echo "$name: elaborating ${ELABORATED[*]} with TAPS = $taps (Yosys read_slang)"
  for module in "${ELABORATED[@]}"; do tops+=(--top "$module"); done
  cat > "$out/elaborate.ys" <<YOSYS
read_verilog -sv -lib $(printf '%s ' "$root"/tests/models/*.sv)
read_slang ${tops[*]} -G TAPS=$taps $(printf '%s ' "${sources[@]}")
proc
opt_clean
memory_collect
bwmuxmap
write_verilog -noattr $out/elaborated.v
YOSYS
  timeout 600 yosys -q -l "$out/elaborate.log" "$out/elaborate.ys" > /dev/null 2>&1
  status=$?
  [ $status -eq 0 ] || fail "elaboration ended with status $status, see $out/elaborate.log"
  written=$(sed -n 's/^module \([A-Za-z0-9_]*\)(.*/\1/p' "$out/elaborated.v" | sort | tr '\n' ' ')
  wanted=$(printf '%s\n' "${ELABORATED[@]}" | sort | tr '\n' ' ')
  [ "$written" = "$wanted" ] || fail "elaboration wrote modules '$written', expected '$wanted'"
  # keep the parameter that dsctx.sv sets, at the value elaborated
  sed -i -E "s/^(module dsctx_(demux|ifft)\(.*\);)\$/\1\n  parameter TAPS = $taps;/" "$out/elaborated.v"
  [ "$(grep -c "^  parameter TAPS = $taps;\$" "$out/elaborated.v")" -eq "${#ELABORATED[@]}" ] \
    || fail "could not give the elaborated modules their TAPS parameter"

  icarus_sources=("$out/elaborated.v")
  for source in "${sources[@]}"; do
    base=$(basename "$source" .sv)
    skip=0
    for module in "${ELABORATED[@]}"; do [ "$base" = "$module" ] && skip=1; done
    [ $skip -eq 1 ] || icarus_sources+=("$source")
  done
  [ ${#icarus_sources[@]} -eq $((${#sources[@]} - ${#ELABORATED[@]} + 1)) ] \
    || fail "an elaborated module has no file of its name in $rtl"
}
