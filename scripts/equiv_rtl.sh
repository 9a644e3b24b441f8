#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
revision=${1:?usage: scripts/equiv_rtl.sh REVISION [WORK]}
work=$(mkdir -p "${2:-$root/build/checks/equiv_rtl}" && cd "${2:-$root/build/checks/equiv_rtl}" && pwd)

miss() {
  echo "MISS equiv_rtl: $1"
  exit 1
}

# INPUTS
git -C "$root" rev-parse --verify --quiet "$revision^{commit}" >/dev/null || miss "no revision $revision"
[ -n "${FLOW_HOME:-}" ] || miss "FLOW_HOME is not set, so the ASAP7 cells of the wrappers are unknown"
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty="$liberty_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $liberty_dir/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"
for file in $liberty; do
  [ -f "$file" ] || miss "$file not found"
done

files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || miss "cannot read design.json"
changed=""
for file in $files; do
  git -C "$root" cat-file -e "$revision:$file" 2>/dev/null || miss "$file is not in $revision"
  git -C "$root" diff --quiet "$revision" -- "$file" || changed="$changed $file"
done
if [ -z "$changed" ]; then
  echo "ok   equiv_rtl no file of design.json differs from $revision"
  exit 0
fi

# ONE PROOF PER CHANGED MODULE
# Every other module of the design is a black box, so instances of it in the
# two copies are matched by name and only their inputs are compared.
# Unknown values are modelled, and an equiv cell holds wherever its gold side
# is unknown, so each module is proved in both directions: an index out of
# range must stay unknown in the new copy. Cells that the two copies share
# are merged first, which keeps each SAT problem small.
failures=0
for file in $changed; do
  module=$(basename "$file" .sv)
  old=$work/${module}_old.sv
  git -C "$root" show "$revision:$file" | sed "s/^module $module\b/module ${module}_old/" >"$old"
  if [ "$(grep -c "^module ${module}_old\b" "$old")" -ne 1 ]; then
    echo "MISS equiv_rtl $module: no single module $module in $revision:$file"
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
      echo "ok   equiv_rtl $module $direction: $proven equiv cells proven against $revision"
    else
      echo "MISS equiv_rtl $module $direction: $(grep -m1 "ERROR" "$log") (log in $log)"
      failures=$((failures + 1))
    fi
  done
done

exit $((failures > 0))
