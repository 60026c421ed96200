# ============================================================================
# routed_edit.py : shared steps of the stages that edit a routed database
# ============================================================================

import os
import re
import sys
import tempfile

import odb
import openroad


class RoutedEdit:
    """A routed database read for editing, with a report of the stage."""

    def __init__(self, name, database, report_path):
        self.name = name
        self.report_path = report_path
        self.report = []
        self.tech = openroad.Tech()
        self.design = openroad.Design(self.tech)
        self.design.readDb(database)
        self.tcl = self.design.evalTclString
        self.block = self.design.getBlock()
        self.db = self.block.getDataBase()
        self.dbu = self.block.getDbUnitsPerMicron()

    def note(self, line):
        print(line)
        self.report.append(line)

    def write_report(self):
        os.makedirs(os.path.dirname(self.report_path), exist_ok=True)
        with open(self.report_path, "w") as handle:
            handle.write("\n".join(self.report) + "\n")

    def fail(self, message):
        print(f"[ERROR] {self.name}: {message}")
        self.report.append(f"ERROR {message}")
        self.write_report()
        sys.exit(1)

    def run(self, command):
        """A Tcl command whose error stops the stage."""
        if self.tcl(f"catch {{{command}}} message") != "0":
            self.fail(f"{command}: {self.tcl('set message')}")

    def captured(self, command):
        """Status and printed lines of a Tcl command. The tool's logger
        writes to the process's standard output, which is read back through
        a file."""
        sys.stdout.flush()
        saved = os.dup(1)
        with tempfile.TemporaryFile(mode="w+") as capture:
            os.dup2(capture.fileno(), 1)
            try:
                status = self.tcl(f"catch {{{command}}} message")
            finally:
                sys.stdout.flush()
                os.dup2(saved, 1)
                os.close(saved)
            capture.seek(0)
            text = capture.read()
        print(text, end="")
        return status, text

    def detailed_route(self, drc_report):
        """The detailed router on the nets without wires. On a routed
        database it can stop with DRT-1231 on a pin of a net that was not
        touched; that net's wires are then taken out as well and the router
        runs again."""
        for attempt in range(6):
            if os.path.exists(drc_report):
                os.remove(drc_report)
            status, text = self.captured(f"detailed_route -output_drc {drc_report} -droute_end_iter 64 -verbose 1")
            if status == "0":
                return
            pins = re.findall(r"DRT-1231\] Pin (\S+) does not have access point", text)
            if not pins:
                self.fail(f"detailed_route: {self.tcl('set message')}")
            for pin in pins:
                inst_name, pin_name = pin.rsplit("/", 1)
                inst = self.block.findInst(inst_name) or self.block.findInst(inst_name.replace("\\", ""))
                net = inst.findITerm(pin_name).getNet() if inst is not None else None
                if net is None:
                    self.fail(f"detailed_route: no net on {pin}")
                self.note(f"DRT-1231 on {pin}: wires of {net.getName()} taken out, attempt {attempt + 2}")
                if net.getWire() is not None:
                    odb.dbWire_destroy(net.getWire())
        self.fail("detailed_route: DRT-1231 after six attempts")

    def reroute(self, nets):
        """Takes the wires of the nets out and marks them for global routing
        again. The global router takes a net up only when its pins change,
        so one pin of each is disconnected and connected again."""
        for net in nets:
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            for iterm in net.getITerms():
                if not iterm.getInst().isDoNotTouch():
                    iterm.disconnect()
                    iterm.connect(net)
                    break

    def read_drc(self, drc_report):
        if not os.path.exists(drc_report):
            self.fail(f"the detailed router wrote no {drc_report}")
        return open(drc_report).read()

    def find_net(self, name):
        return self.block.findNet(name) or self.block.findNet(name.replace("\\", ""))

    def route_changed(self, stage, rounds=4):
        """Incremental global routing, started before the edits, ends, and
        the detailed router routes the nets left without wires. Where it
        leaves violations, every signal net that they name is taken out and
        routed again, globally and in detail, for a few rounds."""
        reports = os.path.dirname(self.report_path)
        drc_report = f"{reports}/{stage}_drc.rpt"
        self.run(f"global_route -end_incremental -congestion_report_file {reports}/{stage}_congestion.rpt")
        self.detailed_route(drc_report)
        for round_index in range(1, rounds + 1):
            text = self.read_drc(drc_report)
            count = len(re.findall(r"violation type", text))
            if count == 0:
                return
            names = sorted({name for sources in re.findall(r"srcs:(.*)", text)
                            for name in re.findall(r"net:(\S+)", sources)})
            nets = [net for net in map(self.find_net, names) if net is not None and not net.isSpecial()]
            self.note(f"{count} routing violations; round {round_index} routes {len(nets)} nets again: "
                      + " ".join(net.getName() for net in nets))
            self.run("global_route -start_incremental")
            self.reroute(nets)
            self.run(f"global_route -end_incremental -congestion_report_file {reports}/{stage}_congestion.rpt")
            self.detailed_route(drc_report)
        count = len(re.findall(r"violation type", self.read_drc(drc_report)))
        if count:
            self.fail(f"{count} routing violations left after {rounds} rounds, see {drc_report}")

    def start_routing(self):
        self.run("set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)")
        self.run("foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) "
                 "{ set_global_routing_layer_adjustment $layer $adjustment }")
        self.run("global_route -start_incremental")

    def extract(self, spef):
        """Extraction drops the router's patches, so the database is written
        before it is called."""
        self.run("define_process_corner -ext_model_index 0 X")
        self.run("extract_parasitics -ext_model_file $::env(RCX_RULES)")
        self.run(f"write_spef {spef}")
        self.run(f"read_spef -corner ss {spef}")
        self.run(f"read_spef -corner ff {spef}")
        self.run("source flow/report_figures.tcl")

    def timing(self, spef=None):
        self.run("source flow/libs.tcl")
        self.run("set ::clock_tree_built 1")
        self.run("source flow/constraints.tcl")
        self.run("set_propagated_clock [all_clocks]")
        self.run("unset_case_analysis [get_ports scan_en]")
        if spef:
            self.run(f"read_spef -corner ss {spef}")
            self.run(f"read_spef -corner ff {spef}")
            self.run("source flow/report_figures.tcl")
