#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
revision=${1:?usage: scripts/equiv_rtl.sh REVISION [WORK [MEND:FILE ...]]}
work=$(mkdir -p "${2:-$root/build/checks/equiv_rtl}" && cd "${2:-$root/build/checks/equiv_rtl}" && pwd)
shift $(($# < 2 ? $# : 2))

# A functional mend after the freeze makes its commit the reference of the
# files it changed, so that later edits of them must still be proved.
declare -A base
for mend in "$@"; do
  base[${mend#*:}]=${mend%%:*}
done

miss() {
  echo "MISS equiv_rtl: $1"
  exit 1
}

# INPUTS
for commit in "$revision" "${base[@]}"; do
  git -C "$root" rev-parse --verify --quiet "$commit^{commit}" >/dev/null || miss "no revision $commit"
done
[ -n "${FLOW_HOME:-}" ] || miss "FLOW_HOME is not set, so the ASAP7 cells of the wrappers are unknown"
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty="$liberty_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $liberty_dir/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"
for file in $liberty; do
  [ -f "$file" ] || miss "$file not found"
done

files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || miss "cannot read design.json"
changed=""
for mended in "${!base[@]}"; do
  case " $files " in
    *" $mended "*) ;;
    *) miss "mended file $mended is not in design.json" ;;
  esac
done
for file in $files; do
  reference=${base[$file]:-$revision}
  git -C "$root" cat-file -e "$reference:$file" 2>/dev/null || miss "$file is not in $reference"
  git -C "$root" diff --quiet "$reference" -- "$file" || changed="$changed $file"
  [ "$reference" = "$revision" ] || echo "ok   equiv_rtl $file is judged against its mend $reference"
done
if [ -z "$changed" ]; then
  echo "ok   equiv_rtl no file of design.json differs from $revision or its mend"
  exit 0
fi

# RETIMED FILES
# The channel macro port registers moved beside the stacks after the freeze,
# for the worst setup path of run base-7. That changes the ports and the
# register timing of these three files, so they are proved together as one
# top level below. Any other changed file must pass its own module proof.
retimed="rtl/ulva_fec.sv rtl/ulva_engine.sv rtl/ulva_llr_writer.sv"

# ONE PROOF PER CHANGED MODULE
# Every other module of the design is a black box, so instances of it in the
# two copies are matched by name and only their inputs are compared.
# Unknown values are modelled, and an equiv cell holds wherever its gold side
# is unknown, so each module is proved in both directions: an index out of
# range must stay unknown in the new copy. Cells that the two copies share
# are merged first, which keeps each SAT problem small.
failures=0
retimed_changed=""
for file in $changed; do
  case " $retimed " in
    *" $file "*)
      retimed_changed="$retimed_changed $file"
      continue
      ;;
  esac
  module=$(basename "$file" .sv)
  reference=${base[$file]:-$revision}
  old=$work/${module}_old.sv
  git -C "$root" show "$reference:$file" | sed "s/^module $module\b/module ${module}_old/" >"$old"
  if [ "$(grep -c "^module ${module}_old\b" "$old")" -ne 1 ]; then
    echo "MISS equiv_rtl $module: no single module $module in $reference:$file"
    failures=$((failures + 1))
    continue
  fi

  blackboxes=""
  sources=""
  for other in $files; do
    sources="$sources $root/$other"
    [ "$(basename "$other" .sv)" = "$module" ] || blackboxes="$blackboxes --blackboxed-module $(basename "$other" .sv)"
  done

  for direction in forward backward; do
    gold=${module}_old
    gate=$module
    if [ "$direction" = backward ]; then
      gold=$module
      gate=${module}_old
    fi

    script=$work/${module}_$direction.ys
    cat >"$script" <<EOF
read_liberty -lib $liberty
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $module --top ${module}_old $blackboxes $sources $old
proc
memory
opt_clean
equiv_make $gold $gate equiv
hierarchy -top equiv
opt_merge
equiv_simple -undef
equiv_status -assert
EOF

    log=$work/${module}_$direction.log
    if yosys -q -l "$log" "$script" >/dev/null 2>&1 && grep -q "Equivalence successfully proven" "$log"; then
      proven=$(grep -m1 -o "Of those cells [0-9]* are proven" "$log" | cut -d' ' -f4)
      echo "ok   equiv_rtl $module $direction: $proven equiv cells proven against $reference"
    else
      echo "MISS equiv_rtl $module $direction: $(grep -m1 "ERROR" "$log") (log in $log)"
      failures=$((failures + 1))
    fi
  done
done

# RETIMING PROOF
# The retimed files of the revision and of the work tree are read as two top
# levels, with every other module a black box. The channel macro wrapper is
# replaced by one that passes the address only while the macro is enabled
# and the data only while it is written, which is what the retiming keeps
# exactly. Registers of one name are matched in the two copies, the owner
# flags with the frozen ownership terms of the same name, and the frozen
# engine and writer port registers with nothing. Induction then shows that
# the two tops never part once they agree, as they do after a reset. Each of
# the six channel macros must end as one matched instance.
if [ -n "$retimed_changed" ]; then
  sources=""
  blackboxes=""
  for file in $files; do
    module=$(basename "$file" .sv)
    [ "$file" = rtl/ulva_sram_256x64.sv ] && continue
    case " $retimed " in
      *" $file "*)
        git -C "$root" show "$revision:$file" \
          | sed -e "s/^module $module\b/module ${module}_old/" \
                -e "s/^  ulva_engine #(/  ulva_engine_old #(/" \
                -e "s/^  ulva_llr_writer u_writer/  ulva_llr_writer_old u_writer/" >"$work/${module}_old.sv"
        sources="$sources $root/$file $work/${module}_old.sv"
        ;;
      *)
        sources="$sources $root/$file"
        blackboxes="$blackboxes --blackboxed-module $module"
        ;;
    esac
  done

  cat >"$work/channel_ram.sv" <<'EOF'
module ulva_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
  logic [7:0]  seen_addr;
  logic [63:0] seen_wdata;

  assign seen_addr = ce ? addr : 8'd0;
  assign seen_wdata = we ? wdata : 64'd0;

  channel_ram u_ram (
    .clk  (clk),
    .ce   (ce),
    .we   (we),
    .addr (seen_addr),
    .wdata(seen_wdata),
    .rdata(rdata)
  );
endmodule

module channel_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
endmodule
EOF

  blacklist=$work/retimed_blacklist.txt
  : >"$blacklist"
  for half in a b; do
    echo "chan_${half}_addr" >>"$blacklist"
    echo "chan_${half}_wdata" >>"$blacklist"
    for macro in 0 1 2; do
      echo "u_chan_$half$macro.addr" >>"$blacklist"
      echo "u_chan_$half$macro.wdata" >>"$blacklist"
    done
  done

  script=$work/retimed.ys
  cat >"$script" <<EOF
read_liberty -lib $liberty
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top ulva_fec --top ulva_fec_old $blackboxes --blackboxed-module channel_ram --blackboxed-module fakeram7_256x256 $sources $root/rtl/models/fakeram7_256x256.sv $work/channel_ram.sv
proc
memory
opt_clean
equiv_make -blacklist $blacklist ulva_fec_old ulva_fec equiv
hierarchy -top equiv
opt_merge
equiv_simple -ignore-unknown-cells
equiv_induct -ignore-unknown-cells
equiv_status -assert
select -assert-count 6 t:channel_ram
EOF

  log=$work/retimed.log
  if yosys -q -l "$log" "$script" >/dev/null 2>&1 && grep -q "Equivalence successfully proven" "$log"; then
    proven=$(grep -o "Of those cells [0-9]* are proven" "$log" | tail -1 | cut -d' ' -f4)
    echo "ok   equiv_rtl retimed$retimed_changed: $proven equiv cells proven against $revision by induction, channel macros compared on ce and we, on the address while enabled and on the data while written"
  else
    echo "MISS equiv_rtl retimed$retimed_changed: $(grep -m1 "ERROR" "$log") (log in $log)"
    failures=$((failures + 1))
  fi
fi

exit $((failures > 0))
