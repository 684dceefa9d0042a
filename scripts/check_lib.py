import os
import re
import shutil
import sys

KIT_STDCELL = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms", "asap7", "verilog", "stdcell")

# The kit ships behavioural models of the RVT cells only. dff.v repeats the
# DFFHQN cells of the SEQ file without their tables, so it is left out.
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def verdict(name, passed, detail):
    word = "PASS" if passed else "FAIL"
    print(f"{name} {word}: {detail}")
    sys.stdout.flush()
    return 0 if passed else 1


def kit_model_files():
    files = [os.path.join(KIT_STDCELL, name) for name in KIT_MODELS]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise CheckError("kit cell models missing: " + ", ".join(missing))
    return files


def snapshot(paths, folder):
    """Copy inputs that the layout flow may rewrite during a run."""
    os.makedirs(folder, exist_ok=True)
    copies = []
    for index, path in enumerate(paths):
        copy = os.path.join(folder, f"{index}_{os.path.basename(path)}")
        shutil.copyfile(path, copy)
        copies.append(os.path.abspath(copy))
    return copies


def drop_repeated_modules(first, second):
    """Remove from the file second the modules that first defines too. A
    module that differs between the two is an error."""
    pattern = re.compile(r"^module\s+(\w+).*?^endmodule\b", re.S | re.M)
    defined = {match.group(1): match.group(0) for match in pattern.finditer(open(first).read())}
    text = open(second).read()
    kept = []
    last = 0
    for match in pattern.finditer(text):
        name = match.group(1)
        if name in defined:
            if defined[name] != match.group(0):
                raise CheckError(f"module {name} differs between {first} and {second}")
            kept.append(text[last:match.start()])
            last = match.end()
    kept.append(text[last:])
    with open(second, "w") as handle:
        handle.write("".join(kept))


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    return path


# KIT MODEL PORTS
def kit_module_ports():
    """Port lists of every kit model, as {module: [(direction, name), ...]}."""
    ports = {}
    for path in kit_model_files():
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)\bendmodule",
                                 text, re.S):
            name = match.group(1)
            order = []
            if match.group(2):
                order = [p.strip() for p in match.group(2)[1:-1].split(",") if p.strip()]
            directions = {}
            for decl in re.finditer(r"\b(input|output|inout)\b([^;]*);", match.group(3)):
                for port in decl.group(2).split(","):
                    port = port.strip()
                    if port:
                        directions[port] = decl.group(1)
            ports[name] = [(directions.get(port, "input"), port) for port in order]
    return ports


def netlist_cell_names(paths):
    names = set()
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", re.M)
    for path in paths:
        with open(path) as handle:
            names.update(pattern.findall(handle.read()))
    return names


def write_vt_wrappers(netlists, out_path):
    """Write LVT and SLVT cells as wrappers of the kit's RVT models.

    The kit has behavioural models of the RVT flavour only; the other two
    flavours have the same function and pins.
    """
    ports = kit_module_ports()
    cells = sorted(netlist_cell_names(netlists))
    missing = []
    lines = ["`timescale 1ns/1ps", ""]
    for cell in cells:
        base, flavour = CELL_SUFFIX.match(cell).groups()
        rvt = f"{base}_ASAP7_75t_R"
        if rvt not in ports:
            missing.append(cell)
            continue
        if flavour == "R":
            continue
        pins = ports[rvt]
        if not pins:
            lines += [f"module {cell};", "endmodule", ""]
            continue
        lines.append(f"module {cell} ({', '.join(name for _, name in pins)});")
        for direction, name in pins:
            lines.append(f"  {direction} {name};")
        connections = ", ".join(f".{name}({name})" for _, name in pins)
        lines += [f"  {rvt} u_cell ({connections});", "endmodule", ""]
    if missing:
        raise CheckError("no kit model for cells: " + ", ".join(missing[:10]))
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))
    return len(cells)


def write_list(path, entries):
    with open(path, "w") as handle:
        for entry in entries:
            handle.write(entry + "\n")


def log_lines(path, prefix):
    if not os.path.isfile(path):
        raise CheckError(f"no simulation log: {path}")
    with open(path, errors="replace") as handle:
        return [line.rstrip("\n") for line in handle if line.startswith(prefix)]


def exit_status(path):
    if not os.path.isfile(path):
        raise CheckError(f"no exit status: {path}")
    text = open(path).read().strip()
    if not text.lstrip("-").isdigit():
        raise CheckError(f"unreadable exit status in {path}: {text!r}")
    return int(text)


# GATE-LEVEL NETLIST
def _unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def split_top(text, separator=","):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Netlist:
    """One flat module of a netlist written from the layout database."""

    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.instances = {}       # name -> (cell, {pin: connection text})
        self.ports = {}           # name -> direction
        self.assigns = []         # (left, right)
        self._read()

    def _read(self):
        with open(self.path) as handle:
            text = handle.read()
        start = re.search(r"\bmodule\s+" + re.escape(self.module) + r"\b", text)
        if not start:
            raise CheckError(f"module {self.module} not in {self.path}")
        end = text.find("endmodule", start.end())
        body = text[start.end():end]
        header_end = body.find(";")
        body = body[header_end + 1:]
        body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
        statements = self._statements(body)
        declaration = re.compile(r"^(input|output|inout|wire)\b\s*(\[[^\]]*\])?\s*(.*)$", re.S)
        instance = re.compile(r"^(\S+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            found = declaration.match(statement)
            if found:
                kind, width, names = found.groups()
                if kind == "wire":
                    continue
                for name in split_top(names):
                    name = _unescape(name)
                    if width:
                        high, low = [int(v) for v in width[1:-1].split(":")]
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                    else:
                        self.ports[name] = kind
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((self.net_name(left), self.net_name(right)))
                continue
            found = instance.match(statement)
            if not found:
                raise CheckError(f"unparsed statement in {self.path}: {statement[:120]}")
            cell, name, pins = found.groups()
            connections = {}
            for pin in split_top(pins):
                pin = pin.strip()
                pin_match = re.match(r"^\.(\w+)\s*\((.*)\)$", pin, re.S)
                if not pin_match:
                    raise CheckError(f"unparsed pin of {name} in {self.path}: {pin[:80]}")
                connections[pin_match.group(1)] = pin_match.group(2).strip()
            self.instances[_unescape(name)] = (cell, connections)

    @staticmethod
    def _statements(body):
        # Escaped names may hold ';', so split outside them only.
        statements = []
        current = []
        index = 0
        length = len(body)
        while index < length:
            char = body[index]
            if char == "\\":
                end = index
                while end < length and not body[end].isspace():
                    end += 1
                current.append(body[index:end])
                index = end
                continue
            if char == ";":
                statements.append("".join(current))
                current = []
            else:
                current.append(char)
            index += 1
        return statements

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        return re.sub(r"\s+", "", text)



def judge_simulation(out, prefix, name, summary=""):
    """Verdict of a bench that ends with '<prefix> RESULT PASS'. A run that
    ends any other way fails, whatever its exit status."""
    try:
        status = exit_status(os.path.join(out, "sim.rc"))
        lines = log_lines(os.path.join(out, "sim.log"), prefix + " ")
    except CheckError as error:
        return verdict(name, False, str(error))
    results = [line for line in lines if line.startswith(prefix + " RESULT")]
    for line in lines:
        if line not in results:
            print("  " + line)
    if status == 124:
        return verdict(name, False, f"simulation timed out{summary}")
    if len(results) != 1:
        return verdict(name, False, f"simulation ended without a result, exit {status}{summary}")
    if results[0] != prefix + " RESULT PASS" or status != 0:
        return verdict(name, False, f"{results[0][len(prefix + ' RESULT '):]}, exit {status}{summary}")
    return verdict(name, True, f"simulation passed{summary}")
