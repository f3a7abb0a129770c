#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

REFERENCE_CALLS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival")
PERIOD_READ = re.compile(r"\$\{?(::)?env\(CORE_PERIOD\)\}?")
NUMBER = re.compile(r"-?\d+(\.\d+)?")


class SdcError(Exception):
    pass


# PORTS OF THE NETLIST
def netlist_ports(path):
    ports = []
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if words[:1] == ["wire"] or words[:1] == ["endmodule"]:
                break
            if words[:1] not in (["input"], ["output"], ["inout"]):
                continue
            match = re.fullmatch(r"\[(\d+):(\d+)\]", words[1]) if len(words) == 3 else None
            if match:
                high, low = sorted((int(match.group(1)), int(match.group(2))), reverse=True)
                ports += [f"{words[2]}[{bit}]" for bit in range(low, high + 1)]
            elif len(words) == 2:
                ports.append(words[1])
            else:
                raise SdcError(f"{path}: cannot read '{line.strip()}'")
    if not ports:
        raise SdcError(f"{path}: no ports read")
    return ports


# CLOCK ARRIVALS
def clock_means(path):
    means = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split("\t")
            if fields[0] == "register":
                means[fields[1]] = {"early": float(fields[3]), "late": float(fields[4])}
    if not means:
        raise SdcError(f"{path}: no register arrivals")
    return means


# TCL WORDS
def split_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start = position
        depth = {"{": 0, "[": 0}
        while position < len(text):
            char = text[position]
            if char in "{[":
                depth[char] += 1
            elif char == "}":
                depth["{"] -= 1
            elif char == "]":
                depth["["] -= 1
            elif char.isspace() and not any(depth.values()):
                break
            position += 1
        if any(depth.values()):
            raise SdcError(f"unbalanced braces or brackets in '{text}'")
        words.append(text[start:position])
    return words


def statements(path):
    # Yields (comment lines just above, statement text, line number).
    with open(path) as stream:
        lines = stream.read().splitlines()
    pending = []
    index = 0
    while index < len(lines):
        line = lines[index]
        number = index + 1
        while line.endswith("\\") and index + 1 < len(lines):
            index += 1
            line = line[:-1] + " " + lines[index].strip()
        index += 1
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            pending.append(line)
            continue
        yield pending, stripped, number
        pending = []
    if pending:
        yield pending, None, len(lines)


# PORT SETS
class PortSet:
    def __init__(self, bits, text):
        self.bits = bits
        self.text = text


def evaluate(word, variables, ports):
    # A port collection: [get_ports ...], a variable, or a list built from them.
    if word.startswith("$"):
        name = word[1:]
        if name not in variables or not isinstance(variables[name], PortSet):
            raise SdcError(f"unknown port variable {word}")
        return variables[name]
    if not (word.startswith("[") and word.endswith("]")):
        raise SdcError(f"cannot read '{word}' as a port collection")
    inner = split_words(word[1:-1])
    command, arguments = inner[0], inner[1:]
    if command == "get_ports":
        if len(arguments) != 1:
            raise SdcError(f"get_ports with options is not read: {word}")
        patterns = arguments[0].strip("{}").split()
        bits = []
        for pattern in patterns:
            matched = [port for port in ports if fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))]
            if not matched:
                raise SdcError(f"{pattern} matches no port of the netlist")
            bits += [port for port in matched if port not in bits]
        return PortSet(bits, word)
    if command == "delete_from_list" and len(arguments) == 2:
        whole = evaluate(arguments[0], variables, ports)
        removed = set(evaluate(arguments[1], variables, ports).bits)
        return explicit([bit for bit in whole.bits if bit not in removed])
    if command == "concat":
        bits = []
        for argument in arguments:
            bits += [bit for bit in evaluate(argument, variables, ports).bits if bit not in bits]
        return explicit(bits)
    raise SdcError(f"cannot read '{word}' as a port collection")


def explicit(bits):
    return PortSet(bits, "[get_ports {" + " ".join(bits) + "}]")


# CONVERSION
def port_delay(words, variables, means, line):
    # set_input_delay or set_output_delay against a reference register.
    command = words[0]
    reference = None
    kept = []
    side = None
    value = None
    target = None
    position = 1
    while position < len(words):
        word = words[position]
        if word.startswith("{*}$"):
            reference = variables.get(word[4:])
            if not isinstance(reference, tuple):
                raise SdcError(f"line {line}: {word} is no clock reference")
        elif word in ("-max", "-min"):
            side = word[1:]
        elif word in ("-rise", "-fall", "-add_delay"):
            kept.append(word)
        elif position == len(words) - 1:
            target = word
        elif value is None and NUMBER.fullmatch(word):
            value = float(word)
        else:
            raise SdcError(f"line {line}: cannot read '{word}' in {command}")
        position += 1
    if reference is None:
        return None
    if side is None or value is None or target is None:
        raise SdcError(f"line {line}: {command} needs -max or -min, a value and ports")

    # Every -max delay counts from the late mean arrival at SS, every -min
    # delay from the early mean at FF, as a timer takes a reference register's
    # arrival on the side of the check. An output's delay is the time that it
    # is required before the reference, so the arrival is subtracted.
    clock = reference[1]
    slow, fast = means
    shift = slow[clock]["late"] if side == "max" else fast[clock]["early"]
    if command == "set_output_delay":
        shift = -shift
    return DelayLine(command, clock, side, value + shift, kept, target)


class DelayLine:
    def __init__(self, command, clock, side, value, kept, target):
        self.command, self.clock, self.side, self.value = command, clock, side, value
        self.kept, self.target, self.note = kept, target, None

    def text(self):
        line = " ".join([self.command, "-clock", self.clock, f"-{self.side}", f"{self.value:.1f}"]
                        + self.kept + [self.target])
        return f"{self.note}\n{line}" if self.note else line


def narrow_windows(output):
    # An output whose budget is narrower than the spread of the two references
    # would get a -min delay above its -max delay. Its -max delay is raised to
    # the -min delay, which only tightens setup.
    pairs = {}
    for line in output:
        if isinstance(line, DelayLine) and line.command == "set_output_delay":
            pairs.setdefault(line.target, {})[line.side] = line
    for sides in pairs.values():
        if set(sides) == {"max", "min"} and sides["min"].value > sides["max"].value:
            sides["max"].value = sides["min"].value
            sides["max"].note = "# The budget is narrower than the spread of the SS and FF references, so -max is raised to -min."


def convert(source, ports, means, header, period):
    variables = {}
    output = list(header)
    clocks_seen = False
    propagated = False
    period_reads = 0
    for comments, text, line in statements(source):
        output += comments
        if text is None:
            break

        # The grade's period is written in, so the file needs no environment.
        if PERIOD_READ.search(text):
            if period is None:
                raise SdcError(f"{source}:{line}: reads CORE_PERIOD, but no --period is given")
            text = PERIOD_READ.sub(period, text)
            period_reads += 1
        words = split_words(text)
        command = words[0]
        if command == "create_clock":
            clocks_seen = True
        elif clocks_seen and not propagated:
            output += ["# The port budgets count from the built tree.", "set_propagated_clock [all_clocks]", ""]
            propagated = True

        # Only the file that gives the reference registers may be sourced, and
        # its place takes the note on the references. Anything else would be
        # lost from a file that must stand alone.
        if command == "source":
            if len(words) != 2 or not re.search(r"/signoff/sdc\.tcl$", words[1]):
                raise SdcError(f"{source}:{line}: cannot write out '{text}'")
            output += reference_note(means)
            continue
        if command == "set" and len(words) == 3:
            inner = split_words(words[2][1:-1]) if words[2].startswith("[") else []
            if inner[:1] == ["at_mean_arrival"] and len(inner) == 2:
                variables[words[1]] = ("clock", inner[1])
            elif NUMBER.fullmatch(words[2]):
                variables[words[1]] = words[2]
            else:
                variables[words[1]] = evaluate(words[2], variables, ports)
            continue
        if any(call in text for call in REFERENCE_CALLS):
            raise SdcError(f"{source}:{line}: reference call left in '{text}'")

        if command in ("set_input_delay", "set_output_delay"):
            converted = port_delay(words, variables, means, line)
            if converted:
                if converted.target.startswith("$") or converted.target.startswith("["):
                    converted.target = evaluate(converted.target, variables, ports).text
                output.append(converted)
                continue

        # Every other command is copied, with its port variables written out.
        rebuilt = []
        for word in words:
            if word.startswith("$") and isinstance(variables.get(word[1:]), str):
                word = variables[word[1:]]
            elif word.startswith("$") or word.startswith("[delete_from_list") or word.startswith("[concat"):
                word = evaluate(word, variables, ports).text
            elif "$" in word:
                raise SdcError(f"{source}:{line}: cannot write out '{word}'")
            rebuilt.append(word)
        output.append(" ".join(rebuilt))
    if period is not None and not period_reads:
        raise SdcError(f"{source} reads no CORE_PERIOD, so --period {period} would set nothing")
    narrow_windows(output)
    return [line.text() if isinstance(line, DelayLine) else line for line in output]


def reference_note(means):
    slow, fast = means
    lines = [
        "# Each budget counts from the mean clock arrival at the registers: every",
        "# -max delay from the late mean at SS, every -min delay from the early mean",
        "# at FF (ps, from the ideal edge at the driving cell).",
    ]
    for clock in sorted(slow):
        lines.append(f"#   {clock}: SS early {slow[clock]['early']:.1f} late {slow[clock]['late']:.1f}, "
                     f"FF early {fast[clock]['early']:.1f} late {fast[clock]['late']:.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="constraints of one mode, with port delays against a reference register")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slow", required=True, help="clock report of the mode at SS")
    parser.add_argument("--fast", required=True, help="clock report of the mode at FF")
    parser.add_argument("--layout", required=True, help="name of the layout, for the header")
    parser.add_argument("--period", type=float, help="clk_core period of the speed grade (ps), in place of CORE_PERIOD")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    period = None if args.period is None else f"{args.period:g}"
    try:
        if args.period is not None and args.period <= 0:
            raise SdcError(f"--period {period} is no period")
        ports = netlist_ports(args.netlist)
        means = (clock_means(args.slow), clock_means(args.fast))
        if set(means[0]) != set(means[1]):
            raise SdcError("the two clock reports name different clocks")
        header = [
            f"# Generated by scripts/write_views_sdc.py from {args.source} and the clock",
            f"# arrivals of {args.layout}. Edit the source, not this file.",
        ]
        if period is not None:
            header.append(f"# The clk_core period of the speed grade, {period} ps, stands where the source reads CORE_PERIOD.")
        header.append("")
        lines = convert(args.source, ports, means, header, period)
    except (SdcError, OSError) as error:
        print(f"sdc: FAIL, {error}")
        return 1
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"sdc: wrote {args.output} from {args.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
