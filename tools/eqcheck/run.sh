#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Placed netlist against the RTL in eqcheck
# ===========================================================================

set -euo pipefail

level=${1:?usage: tools/eqcheck/run.sh LEVEL}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "${here}/../.." && pwd)
cd "${root}"

# ---- Inputs ----------------------------------------------------------------

# eqcheck refuses any path through a symbolic link, and build/ may be one.
build=$(realpath build)
design=${DESIGN:-designs/${level}.json}
[ -f "${design}" ] || design=design.json
netlist=${NETLIST:-${build}/${level}/place/${level}.v}
placed=${PLACED_DEF:-${build}/${level}/place/${level}.def}
stages=${STAGES:-${build}/${level}/synth/stages}
budget=${BUDGET_WALL_S:-600}
work=${EQUIV_WORK:-${build}/${level}/eqcheck}
lib_dir=${FLOW_HOME:?FLOW_HOME names the flow scripts}/platforms/asap7/lib/NLDM
lef_dir=${FLOW_HOME}/platforms/asap7/lef

settings=$(python3 - "${design}" <<'PYTHON'
import json
import shlex
import sys

design = json.load(open(sys.argv[1]))
clocks = [clock["port"] for clock in design["clocks"]]
print(f"top={shlex.quote(design['top'])}")
print(f"rtl={shlex.quote(' '.join(design['files']))}")
print(f"clocks={shlex.quote(', '.join(clocks))}")
print(f"clock_count={len(clocks)}")
levels = {"low": 0, "high": 1}
resets = [design["reset"]] + (design.get("more_resets") or [])
held = ", ".join(f"{reset['port']}: {levels[reset['active']]}" for reset in resets)
print(f"resets={shlex.quote(held)}")
PYTHON
)
eval "${settings}"

[ "${top}" = "${level}" ] || { echo "eqcheck job: ${design} holds ${top}, not ${level}"; exit 4; }
[ -d "${stages}" ] || { echo "eqcheck job: no synthesis stages at ${stages}"; exit 4; }

rm -rf "${work}"
mkdir -p "${work}/in/libs"

# ---- Libraries -------------------------------------------------------------

libs=()
patterns=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for threshold in RVT LVT SLVT; do
    patterns+=("asap7sc7p5t_${group}_${threshold}_SS_nldm_2*.lib*")
  done
done
for pattern in "${patterns[@]}" fakeram_256x128.lib fakeram_32x46.lib; do
  for file in "${lib_dir}"/${pattern}; do
    [ -f "${file}" ] || { echo "eqcheck job: no library ${file}"; exit 4; }
    name=$(basename "${file}" .gz)
    case "${file}" in
      *.gz) gzip -dc "${file}" > "${work}/in/libs/${name}" ;;
      *)    cp "${file}" "${work}/in/libs/${name}" ;;
    esac
    libs+=("in/libs/${name}")
  done
done

# ---- Netlist ---------------------------------------------------------------

if [ ! -f "${netlist}" ]; then
  [ -f "${placed}" ] || { echo "eqcheck job: neither ${netlist} nor ${placed} exists"; exit 4; }
  netlist=${work}/placed.v
  cat > "${work}/write_netlist.tcl" <<TCL
read_lef ${lef_dir}/asap7_tech_1x_201209.lef
foreach lef [glob ${lef_dir}/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef \$lef }
read_lef ${lef_dir}/fakeram_256x128.lef
read_lef ${lef_dir}/fakeram_32x46.lef
read_def ${placed}
write_verilog ${netlist}
TCL
  openroad -no_init -exit "${work}/write_netlist.tcl" > "${work}/write_netlist.log" 2>&1 \
    || { echo "eqcheck job: no netlist from ${placed}; see ${work}/write_netlist.log"; exit 4; }
fi
python3 "${here}/strip_netlist.py" "${netlist}" "${work}/in/net.v" "${top}" scan_out

# ---- Reference -------------------------------------------------------------

cp -rL "${stages}" "${work}/in/stages"
(
  cd "${work}"
  # shellcheck disable=SC2086
  gatesyn ref --top "${top}" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
    --findings in/ref.findings -o in/ref.v $(printf "${root}/%s " ${rtl})
) > "${work}/ref.log" 2>&1 || { echo "eqcheck job: the reference was not written; see ${work}/ref.log"; exit 4; }

# ---- Job -------------------------------------------------------------------

lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|${top}|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|${clocks}|" -e "s|@RESETS@|${resets}|" -e "s|@BUDGET@|${budget}|" \
  "${here}/job.yaml.in" > "${work}/job.yaml"

# Glitches and crossings go unchecked with several clocks, so the crossing check stands for them.
if [ "${clock_count}" -gt 1 ]; then
  echo "control_rule: off" >> "${work}/job.yaml"
fi

# ---- Proof -----------------------------------------------------------------

cd "${work}"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -n 5 run.log
case ${status} in
  0) echo "EQUIVALENCE PASS ${level}" ;;
  1) echo "EQUIVALENCE FAIL ${level}: not equivalent; see ${work}/run.log" ;;
  2) echo "EQUIVALENCE FAIL ${level}: no answer within the budget; see ${work}/run.log" ;;
  *) echo "EQUIVALENCE FAIL ${level}: exit ${status}, the job or its inputs were refused; see ${work}/run.log" ;;
esac
exit "${status}"
