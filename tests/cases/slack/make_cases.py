#!/usr/bin/env python3
import copy
import json
import shutil
from pathlib import Path

HERE = Path(__file__).resolve().parent
NETLIST = json.loads((HERE / "good.json").read_text())
DELAYS = (HERE / "good.tsv").read_text().splitlines()
REPORT = json.loads((HERE / "good_report.json").read_text())


def cells(netlist):
    return netlist["modules"]["slack_probe"]["cells"]


def write_case(name, netlist=None, delays=None, report=None, text=None):
    folder = HERE / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir()
    if netlist is not None:
        netlist["creator"] = f"tests/cases/slack/make_cases.py, case {name} from good.json"
        (folder / "routed.json").write_text(json.dumps(netlist, indent=1) + "\n")
    if delays is not None:
        (folder / "net_delays.tsv").write_text("\n".join(delays) + "\n")
    if report is not None:
        (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    for file, content in (text or {}).items():
        (folder / file).write_text(content)


# NETLIST
netlist = copy.deepcopy(NETLIST)
nets = netlist["modules"]["slack_probe"]["netnames"]
nets["$glbnet$tx_clk"] = nets.pop("$glbnet$pipe_clk")
write_case("clock_missing", netlist=netlist)

netlist = copy.deepcopy(NETLIST)
cells(netlist)["select"]["type"] = "TRELLIS_SLICE"
write_case("cell_type_unknown", netlist=netlist)

netlist = copy.deepcopy(NETLIST)
cells(netlist)["select"]["parameters"]["MODE"] = "WIDEMUX"
write_case("comb_mode_unknown", netlist=netlist)

netlist = copy.deepcopy(NETLIST)
cells(netlist)["sum$CCU2_COMB1"]["attributes"]["NEXTPNR_BEL"] = "X10/Y12/SLICEB"
write_case("carry_half_unknown", netlist=netlist)

netlist = copy.deepcopy(NETLIST)
cells(netlist)["launch"]["parameters"]["CLKMUX"] = "INV"
write_case("falling_edge", netlist=netlist)

netlist = copy.deepcopy(NETLIST)
select = cells(netlist)["select"]
select["port_directions"]["C"] = "input"
select["connections"]["C"] = [15]
write_case("combinational_loop", netlist=netlist,
           delays=DELAYS + ["sum\tsum$CCU2_COMB1\tF\tselect\tC\t0.200"])

netlist = copy.deepcopy(NETLIST)
cells(netlist)["product"] = {"type": "MULT18X18D", "parameters": {},
                             "attributes": {"NEXTPNR_BEL": "X30/Y0/MULT18_R13C31"},
                             "port_directions": {"CLK0": "input"}, "connections": {"CLK0": [3]}}
write_case("clock_load_unknown", netlist=netlist,
           delays=DELAYS + ["$glbnet$pipe_clk\t$gbuf$pipe_clk\tCLKO\tproduct\tCLK0\t0.000"])

write_case("netlist_truncated", text={"routed.json": (HERE / "good.json").read_text()[:900]})

# ROUTED DELAYS
write_case("delay_missing", delays=[line for line in DELAYS if "\tlaunch_late\tQ\tselect\tB\t" not in line])
write_case("delay_unparsed", delays=[line.replace("\t1.000", "\t1.0") for line in DELAYS])
write_case("delays_truncated", text={"net_delays.tsv": "\n".join(DELAYS)[:-4]})

# NEXTPNR REPORT
report = copy.deepcopy(REPORT)
report["critical_paths"][0]["path"][1]["delay"] = 1.400
write_case("compare_slower", report=report)

report = copy.deepcopy(REPORT)
report["critical_paths"][0]["path"][0]["from"]["cell"] = "launch"
write_case("compare_other_start", report=report)

report = copy.deepcopy(REPORT)
report["critical_paths"][0]["from"] = report["critical_paths"][0]["to"] = "posedge $glbnet$tx_clk"
write_case("compare_no_path", report=report)
