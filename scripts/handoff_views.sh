#!/usr/bin/env bash
# ==============================================================================
# handoff_views.sh : hand-off views of both signed levels
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

flow_home=${FLOW_HOME:-/opt/orfs/flow}

# ------------------------------------------------------------------------------
# Options
# ------------------------------------------------------------------------------
out=build/views
threads=4
memory_gb=25
memory_wait_s=14400
python=${PYTHON_EXE:-python3}
declare -A input

while [ $# -gt 0 ]; do
  case $1 in
    --top-odb|--top-spef|--top-gds|--top-netlist|--tile-odb|--tile-spef|--tile-gds|--tile-netlist|--tile-views)
                  input[${1#--}]=$2; shift 2 ;;
    --out)        out=$2;           shift 2 ;;
    --threads)    threads=$2;       shift 2 ;;
    --memory-gb)  memory_gb=$2;     shift 2 ;;
    --python)     python=$2;        shift 2 ;;
    *) echo "handoff_views.sh: unknown option $1"; echo "VIEWS FAIL"; exit 2 ;;
  esac
done

work=$out/work
logs=$work/logs
mkdir -p "$out" "$logs"

give_up() {
  echo "handoff_views.sh: $1"
  echo "VIEWS FAIL"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
for name in top-odb top-spef top-gds top-netlist tile-odb tile-spef tile-gds tile-netlist tile-views; do
  [ -n "${input[$name]:-}" ] || give_up "no --$name given"
done

tile_views=$(realpath -m "${input[tile-views]}")
for file in "${input[top-odb]}" "${input[top-spef]}" "${input[top-gds]}" "${input[top-netlist]}" \
            "${input[tile-odb]}" "${input[tile-spef]}" "${input[tile-gds]}" "${input[tile-netlist]}" \
            "$tile_views/selenge_tile.lef" "$tile_views/selenge_tile_slow.lib" \
            "$tile_views/selenge_tile_fast.lib" "$tile_views/selenge_tile.v"; do
  [ -s "$file" ] || give_up "missing input $file (make tile-views and make top-eco build them)"
done

# The tile's LEF and Liberty are taken from its view folder, which must
# belong to the same tile database: its netlist is that database's.
cmp -s "$tile_views/selenge_tile.v" "${input[tile-netlist]}" \
  || give_up "$tile_views is not of the tile database ${input[tile-odb]}: make tile-views writes it again"

# Standard cells of each level as its flow configuration lists them; the
# top's lists also hold the tile's views and the register file.
flow_value() {
  local config=$1 name=$2
  make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/$config" \
    TILE_VIEWS_DIR="$tile_views" "print-$name" | sed -n "s/^$name: //p"
}

declare -A config=([selenge_top]=flow/top/config.mk [selenge_tile]=flow/tile/config.mk)
declare -A liberty
for level in selenge_top selenge_tile; do
  for corner in slow fast; do
    list=$(flow_value "${config[$level]}" "${corner^^}_LIB_FILES")
    [ -n "$list" ] || give_up "no $corner Liberty list from ${config[$level]}"
    for file in $list; do
      [ -s "$file" ] || give_up "missing Liberty $file"
    done
    liberty[$level,$corner]=$list
  done
done
platform_tcl=$(flow_value flow/top/config.mk PLATFORM_TCL)

declare -A odb=([selenge_top]=${input[top-odb]} [selenge_tile]=${input[tile-odb]})
declare -A spef=([selenge_top]=${input[top-spef]} [selenge_tile]=${input[tile-spef]})
declare -A netlist=([selenge_top]=${input[top-netlist]} [selenge_tile]=${input[tile-netlist]})
declare -A level_threads=([selenge_top]=$threads [selenge_tile]=2)
declare -A sdc_files=([selenge_top]="constraints/selenge_top.sdc constraints/selenge_top_scan.sdc"
                      [selenge_tile]="constraints/selenge_tile.sdc")

# ------------------------------------------------------------------------------
# Steps that rerun on new content only
# ------------------------------------------------------------------------------
declare -A file_digests

# content_digest VARIABLE FILES...: one digest of the files' content, each
# file hashed once a run.
content_digest() {
  local variable=$1 file
  shift
  for file in "$@"; do
    [ -n "${file_digests[$file]:-}" ] || file_digests[$file]=$(sha256sum < "$file" | cut -c1-64)
  done
  printf -v "$variable" '%s' "$(for file in "$@"; do echo "$file ${file_digests[$file]}"; done \
                                 | sha256sum | cut -c1-64)"
}

# up_to_date STEP OUTPUT DIGEST: true when OUTPUT was made from DIGEST.
up_to_date() {
  [ -s "$2" ] && [ "$(cat "$work/$1.sha256" 2>/dev/null)" = "$3" ]
}

# The top's sessions run one at a time, each once the machine has more than
# the given memory free, because place-and-route runs share it.
wait_for_memory() {
  local waited=0 available
  while true; do
    available=$(free -g | awk '/^Mem:/ {print $7}')
    [ "${available:-0}" -gt "$memory_gb" ] && return 0
    [ $waited -ge $memory_wait_s ] && return 1
    [ $waited -eq 0 ] && echo "handoff_views.sh: $1 waits for more than $memory_gb GB of free memory (${available} GB)"
    sleep 60
    waited=$((waited + 60))
  done
}

# run_openroad STEP THREADS SCRIPT: one session, its log in the work folder.
run_openroad() {
  local step=$1 thread_count=$2 script=$3
  timeout 7200 openroad -no_splash -exit -threads "$thread_count" "$script" > "$logs/$step.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || grep -q '^\[ERROR' "$logs/$step.log"; then
    echo "handoff_views.sh: $step failed ($logs/$step.log)"
    return 1
  fi
}

failed=0

# ------------------------------------------------------------------------------
# Copies of the final files
# ------------------------------------------------------------------------------
copy_view() {
  cmp -s "$1" "$2" || cp "$1" "$2"
}

copy_view "${input[top-gds]}"       "$out/selenge_top.gds"
copy_view "${input[top-netlist]}"   "$out/selenge_top.v"
copy_view "${input[tile-netlist]}"  "$out/selenge_tile.v"
copy_view "${input[top-spef]}"      "$out/selenge_top.spef"
copy_view "${input[tile-spef]}"     "$out/selenge_tile.spef"
copy_view "$tile_views/selenge_tile.lef"      "$out/selenge_tile.lef"
copy_view "$tile_views/selenge_tile_slow.lib" "$out/selenge_tile_slow.lib"
copy_view "$tile_views/selenge_tile_fast.lib" "$out/selenge_tile_fast.lib"

# ------------------------------------------------------------------------------
# Constraints of each mode
# ------------------------------------------------------------------------------
# The project's SDC is read on the routed database with its parasitics at
# both corners and written out flat, one session a mode.
for level in selenge_tile selenge_top; do
  for mode in func shift; do
    step=${level}_${mode}_sdc
    output=$out/${level}_$mode.sdc
    content_digest digest "${odb[$level]}" "${spef[$level]}" ${sdc_files[$level]} \
      flow/common/write_mode_sdc.tcl ${liberty[$level,slow]} ${liberty[$level,fast]}
    up_to_date "$step" "$output" "$digest" && continue

    rm -f "$work/$step.sha256"
    if [ $level = selenge_top ] && ! wait_for_memory "$step"; then
      echo "handoff_views.sh: $step found too little memory for $memory_wait_s s"
      failed=1
      continue
    fi
    sdc_inputs=""
    for file in ${sdc_files[$level]}; do
      sdc_inputs="$sdc_inputs $root/$file"
    done
    SIGNOFF_MODE=$mode CORNERS="slow fast" PLATFORM_TCL=$platform_tcl \
    SLOW_LIB_FILES="${liberty[$level,slow]}" FAST_LIB_FILES="${liberty[$level,fast]}" \
    VIEW_ODB=${odb[$level]} VIEW_SPEF=${spef[$level]} VIEW_SDC="$sdc_inputs" \
    VIEW_SDC_OUT=$work/${level}_$mode.sdc \
      run_openroad "$step" "${level_threads[$level]}" flow/common/write_mode_sdc.tcl || { failed=1; continue; }
    mv "$work/${level}_$mode.sdc" "$output"
    echo "$digest" > "$work/$step.sha256"
  done
done

# ------------------------------------------------------------------------------
# Abstract of the top
# ------------------------------------------------------------------------------
step=selenge_top_lef
output=$out/selenge_top.lef
content_digest digest "${odb[selenge_top]}" flow/top/write_abstract.tcl
if ! up_to_date "$step" "$output" "$digest"; then
  rm -f "$work/$step.sha256"
  VIEW_ODB=${odb[selenge_top]} VIEW_LEF=$work/selenge_top.lef \
    run_openroad "$step" 1 flow/top/write_abstract.tcl \
    && mv "$work/selenge_top.lef" "$output" \
    && echo "$digest" > "$work/$step.sha256" \
    || failed=1
fi

# ------------------------------------------------------------------------------
# Timing views of the top
# ------------------------------------------------------------------------------
# The timing view is written from the functional SDC without its port
# drivers, because write_timing_model counts a driver into every arc.
view_sdc=$work/selenge_top_func_view.sdc
if [ -s "$out/selenge_top_func.sdc" ]; then
  grep -v '^set_driving_cell' "$out/selenge_top_func.sdc" > "$view_sdc.next"
  cmp -s "$view_sdc.next" "$view_sdc" && rm "$view_sdc.next" || mv "$view_sdc.next" "$view_sdc"
else
  rm -f "$view_sdc"
fi

# write_views.tcl writes one corner a session, since with several corners
# loaded the fast view gets the slow clock-to-output. With CORNERS empty it
# writes no abstract: its obstruction spans the full width above the core,
# which fits only the tile's single pin edge.
for corner in slow fast; do
  step=selenge_top_${corner}_lib
  output=$out/selenge_top_$corner.lib
  if [ ! -s "$view_sdc" ]; then
    echo "handoff_views.sh: $step has no functional SDC to start from"
    failed=1
    continue
  fi
  content_digest digest "${odb[selenge_top]}" "${spef[selenge_top]}" "$view_sdc" \
    flow/common/write_views.tcl ${liberty[selenge_top,$corner]}
  up_to_date "$step" "$output" "$digest" && continue

  rm -f "$work/$step.sha256"
  if ! wait_for_memory "$step"; then
    echo "handoff_views.sh: $step found too little memory for $memory_wait_s s"
    failed=1
    continue
  fi
  DESIGN_NAME=selenge_top VIEW_CORNER=$corner CORNERS="" PLATFORM_TCL=$platform_tcl \
  SLOW_LIB_FILES="${liberty[selenge_top,slow]}" FAST_LIB_FILES="${liberty[selenge_top,fast]}" \
  VIEW_ODB=${odb[selenge_top]} VIEW_SPEF=${spef[selenge_top]} VIEW_SDC=$view_sdc \
  VIEW_DIR=$work/$corner \
    run_openroad "$step" "$threads" flow/common/write_views.tcl || { failed=1; continue; }
  mv "$work/$corner/selenge_top_$corner.lib" "$output"
  echo "$digest" > "$work/$step.sha256"
done

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Every view is read back and checked, and one copy of each kind, damaged,
# must fail its check.
liberty_arguments() {
  local file
  for file in $1; do
    printf -- ' --liberty %s' "$file"
  done
}

check_view() {
  local name=$1
  shift
  echo
  echo "check $name"
  "$python" scripts/check_views.py "$@" --work "$work/checks" > "$logs/check_$name.log" 2>&1
  local status=$?
  cat "$logs/check_$name.log"
  [ $status -eq 0 ] || failed=1
}

top_libs=$(liberty_arguments "${liberty[selenge_top,slow]}")
tile_libs=$(liberty_arguments "${liberty[selenge_tile,slow]}")

check_view top_gds gds --level selenge_top --file "$out/selenge_top.gds" --reference-gds "${input[tile-gds]}"
check_view top_gds_negative gds --level selenge_top --file "$out/selenge_top.gds" \
  --reference-gds "${input[tile-gds]}" --negative

check_view top_lef lef --level selenge_top --file "$out/selenge_top.lef" --netlist "$out/selenge_top.v"
check_view top_lef_negative lef --level selenge_top --file "$out/selenge_top.lef" \
  --netlist "$out/selenge_top.v" --negative
check_view tile_lef lef --level selenge_tile --file "$out/selenge_tile.lef" --netlist "$out/selenge_tile.v"

check_view top_liberty liberty --level selenge_top --file "$out/selenge_top_slow.lib" \
  --file "$out/selenge_top_fast.lib" --netlist "$out/selenge_top.v"
check_view top_liberty_negative liberty --level selenge_top --file "$out/selenge_top_slow.lib" \
  --file "$out/selenge_top_fast.lib" --netlist "$out/selenge_top.v" --negative
check_view tile_liberty liberty --level selenge_tile --file "$out/selenge_tile_slow.lib" \
  --file "$out/selenge_tile_fast.lib" --netlist "$out/selenge_tile.v"

check_view top_netlist netlist --level selenge_top --file "$out/selenge_top.v" $top_libs
check_view tile_netlist netlist --level selenge_tile --file "$out/selenge_tile.v" $tile_libs
check_view tile_netlist_negative netlist --level selenge_tile --file "$out/selenge_tile.v" $tile_libs --negative

check_view top_spef spef --level selenge_top --file "$out/selenge_top.spef" --netlist "$out/selenge_top.v"
check_view tile_spef spef --level selenge_tile --file "$out/selenge_tile.spef" --netlist "$out/selenge_tile.v"
check_view tile_spef_negative spef --level selenge_tile --file "$out/selenge_tile.spef" \
  --netlist "$out/selenge_tile.v" --negative

for mode in func shift; do
  check_view top_${mode}_sdc sdc --level selenge_top --mode $mode --file "$out/selenge_top_$mode.sdc" \
    --netlist "$out/selenge_top.v" $top_libs
  check_view tile_${mode}_sdc sdc --level selenge_tile --mode $mode --file "$out/selenge_tile_$mode.sdc" \
    --netlist "$out/selenge_tile.v" $tile_libs
done
check_view tile_func_sdc_negative sdc --level selenge_tile --mode func --file "$out/selenge_tile_func.sdc" \
  --netlist "$out/selenge_tile.v" $tile_libs --negative

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
echo
for view in selenge_top.gds selenge_top.lef selenge_tile.lef selenge_top_slow.lib selenge_top_fast.lib \
            selenge_tile_slow.lib selenge_tile_fast.lib selenge_top.v selenge_tile.v \
            selenge_top.spef selenge_tile.spef selenge_top_func.sdc selenge_top_shift.sdc \
            selenge_tile_func.sdc selenge_tile_shift.sdc; do
  if [ -s "$out/$view" ]; then
    printf '%-24s %12d bytes\n' "$view" "$(stat -c %s "$out/$view")"
  else
    printf '%-24s %12s\n' "$view" "missing"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "VIEWS FAIL"
  exit 1
fi
echo "VIEWS PASS"
