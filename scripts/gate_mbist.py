#!/usr/bin/env python3
import argparse
import math
import os
import re

import gatesim

NAME = "gate_mbist"
MANUAL = os.path.join(gatesim.ROOT, "doc", "mbist.rst")
RULE = re.compile(r"=+( +=+)*")


class ManualError(gatesim.CheckError):
    pass


# simple reStructuredText tables as lists of rows, a row continuing where its first column is blank
def read_tables(text):
    lines = text.splitlines()
    tables = []
    index = 0
    while index < len(lines):
        if not RULE.fullmatch(lines[index]):
            index += 1
            continue
        rule = lines[index]
        starts = [match.start() for match in re.finditer(r"=+", rule)]

        def cells(line):
            bounds = starts[1:] + [None]
            return [line[start:end].strip() for start, end in zip(starts, bounds)]

        rows = []
        section = 0
        index += 1
        while index < len(lines) and section < 2:
            line = lines[index]
            if line == rule:
                section += 1
            elif not line.strip():
                break
            elif rows and not cells(line)[0] and section == 1:
                rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells(line))]
            else:
                rows.append(cells(line))
            index += 1
        if section == 2 and rows:
            tables.append(rows)
    return tables


def plain_text(cell):
    return cell.replace("``", "").strip()


def number(cell):
    text = plain_text(cell).replace(",", "")
    try:
        return int(text, 0)
    except ValueError:
        raise ManualError(f"'{cell}' is not a number")


def span(cell):
    low, _, high = plain_text(cell).partition(" to ")
    return number(low), number(high or low)


class Manual:
    def __init__(self, path):
        with open(gatesim.need(path, "self-test manual")) as handle:
            self.tables = read_tables(handle.read())

        self.instructions = {}
        for name, code, width, _ in self.table("Instruction", "Code", "DR bits", "Use"):
            if not re.fullmatch(r"[01]+", code):
                raise ManualError(f"instruction {name} has the code '{code}'")
            self.instructions[name] = (code, number(width))
        lengths = {len(code) for code, _ in self.instructions.values()}
        if len(lengths) != 1:
            raise ManualError(f"instruction codes of {sorted(lengths)} bits")
        self.ir_length = lengths.pop()

        self.idcode = 0
        for bits, field, value in self.table("Bits", "Field", "Value"):
            high, low = (number(bit) for bit in (bits.split(":") * 2)[:2])
            value = number(value)
            if value >> (high - low + 1):
                raise ManualError(f"IDCODE field {field} holds 0x{value:X}, wider than bits {bits}")
            self.idcode |= value << low

        self.fields = {}
        for bits, _, captured in self.table("Bits", "Shifted in", "Captured"):
            named = re.match(r"``(\w+)``", captured)
            if named and bits.isdigit():
                self.fields[named.group(1)] = int(bits)
        for field in ("running", "done", "fail", "halted"):
            if field not in self.fields:
                raise ManualError(f"the MBIST data register has no field {field}")

        self.macros = []
        for bit, label, instance, cell, words in self.table("Bit", "Macro", "Instance", "Cell", "Words"):
            self.macros.append((number(bit), label, plain_text(instance), plain_text(cell), number(words)))

        # reads, writes, and writes of ones and zeros, per word
        self.per_word = {"reads": 0, "writes": 0, "ones": 0, "zeros": 0}
        for element, _, operations, accesses in self.table("Element", "Order", "Operations", "Accesses a word"):
            steps = [step.strip() for step in operations.split(",")]
            if len(steps) != number(accesses) or any(not re.fullmatch(r"[rw][01]", step) for step in steps):
                raise ManualError(f"March element {element} has operations '{operations}' and {accesses} accesses")
            for step in steps:
                self.per_word["reads" if step[0] == "r" else "writes"] += 1
                if step[0] == "w":
                    self.per_word["ones" if step[1] == "1" else "zeros"] += 1

        self.quantity = {plain_text(name): plain_text(value) for name, value in self.table("Quantity", "Value")}
        self.periods = {clock: float(period) for clock, period, _ in self.table("Clock", "Period (ns)", "Use")}

        self.scan_cycles = {scan: plain_text(cycles) for scan, _, cycles in
                            self.table("Scan", "TMS, one per TCK cycle", "TCK cycles")}
        self.steps = self.table("Step", "Operation", "TCK", "Shifted in", "Captured", "Meaning")

    def table(self, *header):
        for rows in self.tables:
            if tuple(rows[0]) == header:
                return rows[1:]
        raise ManualError(f"no table with the columns {', '.join(header)}")

    def value(self, name):
        if plain_text(name) not in self.quantity:
            raise ManualError(f"the run time table has no '{plain_text(name)}'")
        return span(self.quantity[plain_text(name)])


def tap_vectors(manual):
    vectors = []
    expected = []
    selected = "IDCODE"
    start = None
    reset_end = None
    status_bits = {bit: name for name, bit in manual.fields.items()}

    def add(tms_bits, tdi_bits=None, strobes=()):
        for position, tms in enumerate(tms_bits):
            tdi = tdi_bits[position] if tdi_bits else 0
            vectors.append([1, tms, tdi, int(position in strobes)])

    def scan(head, width, value):
        shifted = [(value >> bit) & 1 for bit in range(width)]
        tms = head + [0] * (width - 1) + [1, 1, 0]
        tdi = [0] * len(head) + shifted + [0, 0]
        first = len(vectors) + len(head)
        add(tms, tdi, range(len(head), len(head) + width))
        return first

    for step, operation, cycles, shifted, captured, meaning in manual.steps:
        cycles = number(cycles)
        words = operation.split()
        if operation == "reset":
            vectors += [[0, 1, 0, 0] for _ in range(cycles)]
            reset_end = len(vectors)
        elif operation == "Test-Logic-Reset":
            add([1] * cycles)
        elif operation == "Run-Test/Idle":
            add([0] * cycles)
        elif words[:2] == ["IR", "scan"] and len(words) == 3:
            code, _ = manual.instructions.get(words[2], (None, 0))
            if plain_text(shifted) != code:
                raise ManualError(f"step {step} shifts {shifted} for {words[2]}, whose code is {code}")
            if cycles != manual.ir_length + 6 or manual.scan_cycles.get("IR scan") != str(cycles):
                raise ManualError(f"step {step} takes {cycles} TCK cycles for a {manual.ir_length}-bit IR scan")
            first = scan([1, 1, 0, 0], manual.ir_length, int(code, 2))
            expected.append((step, first, manual.ir_length, int(plain_text(captured), 2), "IR"))
            selected = words[2]
        elif words[:2] == ["DR", "scan"] and len(words) == 3:
            if words[2] != selected:
                raise ManualError(f"step {step} scans the {words[2]} register while the IR holds {selected}")
            _, width = manual.instructions[selected]
            if cycles != width + 5 or manual.scan_cycles.get("DR scan of n") != "n + 5":
                raise ManualError(f"step {step} takes {cycles} TCK cycles for a {width}-bit DR scan")
            value = number(shifted)
            word = number(captured)
            if selected == "IDCODE" and word != manual.idcode:
                raise ManualError(f"step {step} expects 0x{word:08X}, the IDCODE fields give 0x{manual.idcode:08X}")
            if selected == "MBIST":
                named = set(re.findall(r"``(\w+)``", meaning))
                flagged = {status_bits.get(bit, f"bit {bit}") for bit in range(width) if word >> bit & 1}
                if named != flagged:
                    raise ManualError(f"step {step} expects 0x{word:04X}, which holds {', '.join(sorted(flagged))} "
                                      f"and not the fields named ({', '.join(sorted(named))})")
            first = scan([1, 0, 0], width, value)
            expected.append((step, first, width, word, selected))
            if selected == "MBIST" and value >> manual.fields["running"] & 1:
                start = len(vectors) - 1
        else:
            raise ManualError(f"step {step} has an operation '{operation}' that the script does not know")
    return vectors, expected, start, reset_end


# capture edges and the start's timing against the run time table
def check_timing(manual, vectors, expected, start, reset_end):
    core = manual.periods["core_clk"]
    tck = manual.periods["tck"]
    problems = []

    if len(vectors) != manual.value("sequence, TCK cycles")[0]:
        problems.append(f"the sequence takes {len(vectors)} TCK cycles, the run time table "
                        f"{manual.value('sequence, TCK cycles')[0]}")
    if start is None or reset_end is None:
        raise ManualError("the sequence has no reset or no MBIST start")

    # core ready comes one core cycle later when the reset synchronizer resolves late, and the
    # first TCK edge after it is found without knowing the phase of rst_n
    ready, _ = manual.value("core cycles, ``rst_n`` to core ready")
    _, seen = manual.value("TCK edges, core ready to seen")
    taken = math.floor((ready + 1) * core / tck) + 2 + seen
    if taken != manual.value("first start edge always taken")[0]:
        problems.append(f"a start is always taken from TCK edge {taken} after rst_n, "
                        f"the table gives {manual.value('first start edge always taken')[0]}")
    start_edge = start - reset_end + 1
    if start_edge < taken:
        problems.append(f"the start's Update-DR edge is edge {start_edge} after rst_n, before edge {taken}")

    halting, _ = manual.value("core cycles, start to ``halted``")
    testing, _ = manual.value("core cycles, ``halted`` to ``done``")
    sending, _ = manual.value("core cycles, ``done`` to status sent")
    copy_soonest, copy_latest = manual.value("TCK edges, status sent to status copied")
    # the status word is sent 1 to 3 core periods either side of edges - 1 after the start's edge,
    # and a capture sees it only after the TCK side has copied it
    edges = halting + testing + sending
    soonest = math.floor((edges - 1) * core / tck) + 1 + copy_soonest
    latest = math.floor((edges + 1) * core / tck) + 1 + copy_latest
    for name, figure in (("earliest capture edge that shows ``done``", soonest),
                         ("capture edge that always shows ``done``", latest),
                         ("``A_BIST_EN`` rise, core edge", halting + 1),
                         ("``A_BIST_EN`` high, core cycles", testing - 2)):
        if manual.value(name)[0] != figure:
            problems.append(f"'{plain_text(name)}' is {manual.value(name)[0]} in the table, {figure} from its rows")

    done_bit = manual.fields["done"]
    running_bit = manual.fields["running"]
    for step, first, width, word, register in expected:
        if register != "MBIST" or first < start:
            continue
        # the edge that leaves Capture-DR, one before the first shift
        capture = first - 1 - start
        if word >> done_bit & 1 and capture < latest:
            problems.append(f"step {step} expects done at capture edge {capture}, before edge {latest}")
        if word >> running_bit & 1 and capture >= soonest:
            problems.append(f"step {step} expects running at capture edge {capture}, when done may show")
    if problems:
        raise ManualError("; ".join(problems))
    return soonest, latest


def write_probes(path, ports):
    count = len(ports)
    counters = ("enabled", "accesses", "reads", "writes", "ones", "zeros", "rise")
    lines = [f"integer {counter} [0:{count - 1}];" for counter in counters]
    lines += ["integer probe;", "", "initial begin", f"  for (probe = 0; probe < {count}; probe = probe + 1) begin"]
    lines += [f"    {counter}[probe] = 0;" for counter in counters[:-1]]
    lines += ["    rise[probe] = -1;", "  end", "end", "", "task count_bist;", "  begin"]
    for index, (name, port, width) in enumerate(ports):
        pin = {signal: gatesim.reference(name, f"{port}_BIST_{signal}") for signal in ("EN", "MEN", "WEN", "REN", "DIN")}
        lines += [f"    if ({pin['EN']} === 1'b1) begin",
                  f"      enabled[{index}] = enabled[{index}] + 1;",
                  f"      if (rise[{index}] < 0) rise[{index}] = core_edges;",
                  f"      if ({pin['MEN']} === 1'b1) begin",
                  f"        accesses[{index}] = accesses[{index}] + 1;",
                  f"        if ({pin['REN']} === 1'b1) reads[{index}] = reads[{index}] + 1;",
                  f"        if ({pin['WEN']} === 1'b1) begin",
                  f"          writes[{index}] = writes[{index}] + 1;",
                  f"          if ({pin['DIN']} === {{{width}{{1'b1}}}}) ones[{index}] = ones[{index}] + 1;",
                  f"          if ({pin['DIN']} === {{{width}{{1'b0}}}}) zeros[{index}] = zeros[{index}] + 1;",
                  "        end", "      end", "    end"]
    lines += ["  end", "endtask", "", "task report_bist;", "  begin"]
    for index, (name, port, _) in enumerate(ports):
        values = ", ".join(f"{counter}[{index}]" for counter in counters)
        lines.append(f"    $display(\"BIST {name} {port}{' %0d' * len(counters)}\", {values});")
    lines += ["  end", "endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="MBIST on every macro and IDCODE through the TAP of a netlist, "
                                                 "following the self-test manual's sequence")
    parser.add_argument("netlist")
    parser.add_argument("--work", default=os.path.join(gatesim.ROOT, "build", "gate", "mbist"))
    parser.add_argument("--manual", default=MANUAL)
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)

    # the manual first, so that its own disagreements fail before any simulation
    try:
        manual = Manual(arguments.manual)
        vectors, expected, start, reset_end = tap_vectors(manual)
        soonest, latest = check_timing(manual, vectors, expected, start, reset_end)
    except gatesim.CheckError as error:
        gatesim.finish(NAME, False, f"manual: {error}")
    print(f"{NAME}: {len(manual.steps)} steps, {len(vectors)} TCK cycles, start at TCK edge {start - reset_end + 1} "
          f"after rst_n, done visible from capture edge {soonest} to {latest} after the start")

    try:
        netlist = gatesim.Netlist(arguments.netlist)
        found = {name: netlist.instances[name][0] for name in netlist.of_master(r"RM_IHPSG13_")}
        listed = {instance: cell for _, _, instance, cell, _ in manual.macros}
        if found != listed:
            missing = sorted(set(listed) - set(found))
            extra = sorted(set(found) - set(listed))
            wrong = sorted(name for name in set(found) & set(listed) if found[name] != listed[name])
            raise gatesim.CheckError(f"the netlist's macros differ from the manual's: missing {missing}, "
                                     f"not listed {extra}, other cell {wrong}")
        ports = []
        for _, _, instance, cell, words in manual.macros:
            size = re.search(r"_(\d+)x(\d+)_", cell)
            if int(size.group(1)) != words:
                raise gatesim.CheckError(f"{instance} is a {cell}, not {words} words")
            ports += [(instance, port, int(size.group(2))) for port in ("AB" if "_2P_" in cell else "A")]

        os.makedirs(arguments.work, exist_ok=True)
        write_probes(os.path.join(arguments.work, "mbist_probes.vh"), ports)
        with open(os.path.join(arguments.work, "mbist_vectors.mem"), "w") as handle:
            handle.write("".join("".join(map(str, vector)) + "\n" for vector in vectors))

        vvp = gatesim.build(NAME, arguments.work, netlist, "mbist_tb.v", includes=[arguments.work])
        clocks = {clock: round(manual.periods[clock] * 1000) for clock in ("core_clk", "smp_clk", "tck")}
        lines = gatesim.simulate(NAME, arguments.work, vvp, [
            f"+core_ps={clocks['core_clk']}", f"+sample_ps={clocks['smp_clk']}", f"+tck_ps={clocks['tck']}",
            f"+vectors={len(vectors)}", f"+start_vector={start}"])
    except gatesim.CheckError as error:
        gatesim.finish(NAME, False, str(error))

    strobed = {}
    probes = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["TDO"] and len(fields) == 3:
            strobed[int(fields[1])] = fields[2]
        elif fields[:1] == ["BIST"] and len(fields) == 10:
            probes[(fields[1], fields[2])] = dict(zip(("enabled", "accesses", "reads", "writes", "ones", "zeros",
                                                       "rise"), map(int, fields[3:])))
    failures = []

    # every capture against the manual
    captures = {}
    for step, first, width, word, register in expected:
        bits = [strobed.get(first + bit, "?") for bit in range(width)]
        text = "".join(reversed(bits))
        form = f"0{width}b" if register == "IR" else f"#0{(width + 3) // 4 + 2}X"
        wanted = format(word, form).replace("0X", "0x")
        if all(bit in "01" for bit in bits):
            value = int(text, 2)
            captures[step] = value
            shown = format(value, form).replace("0X", "0x")
            if value != word:
                failures.append(f"step {step} captured {shown} from {register}, the manual gives {wanted}")
        else:
            shown = text
            failures.append(f"step {step} captured {text} from {register}, with unknown or missing bits")
        print(f"{NAME}: step {step:>2} {register:6} captured {shown:10} expected {wanted}")
    if len(probes) != len(ports):
        failures.append(f"the testbench reported {len(probes)} of {len(ports)} BIST ports")

    # the last MBIST capture gives each macro's result
    mbist_steps = [step for step, _, _, _, register in expected if register == "MBIST"]
    identify_steps = [step for step, _, _, _, register in expected if register == "IDCODE"]
    final = captures.get(mbist_steps[-1]) if mbist_steps else None
    enabled_cycles = manual.value("``A_BIST_EN`` high, core cycles")[0]
    rise_edge = manual.value("``A_BIST_EN`` rise, core edge")[0]
    passed = []
    for bit, label, instance, _, words in sorted(manual.macros):
        counts = [probes.get((instance, port), {}) for _, port, _ in
                  [entry for entry in ports if entry[0] == instance]]
        totals = {key: sum(count.get(key, 0) for count in counts) for key in manual.per_word}
        problems = []
        for count in counts:
            if count.get("enabled") != enabled_cycles or count.get("rise") != rise_edge:
                problems.append(f"BIST_EN high {count.get('enabled')} cycles from core edge {count.get('rise')}, "
                                f"not {enabled_cycles} from {rise_edge}")
        for key, per_word in manual.per_word.items():
            if totals[key] != per_word * words:
                problems.append(f"{totals[key]} {key}, not {per_word * words}")
        failed = final is None or bool(final >> bit & 1)
        if failed or problems:
            failures.append(f"{label} ({instance}) " + ("failed" if failed else "; ".join(problems)))
        else:
            passed.append(label)
        first = counts[0] if counts else {}
        print(f"{NAME}: {label:13} {'fail' if failed or problems else 'pass'}  status bit {bit:2}  BIST_EN high "
              f"{first.get('enabled')} cycles from core edge {first.get('rise')}  {totals['reads']} reads  "
              f"{totals['writes']} writes ({totals['ones']} of ones, {totals['zeros']} of zeros) to {words} words")

    idcode = captures.get(identify_steps[-1]) if identify_steps else None
    figure = (f"{len(passed)} of {len(manual.macros)} macros passed MBIST, "
              f"IDCODE {'unknown' if idcode is None else f'0x{idcode:08x}'}, "
              f"final status {'unknown' if final is None else f'0x{final:04X}'}, "
              f"{len(expected)} captures in {len(vectors)} TCK cycles")
    for failure in failures:
        print(f"{NAME}: {failure}")
    gatesim.finish(NAME, not failures, figure if not failures else figure + "; " + failures[0])


if __name__ == "__main__":
    main()
