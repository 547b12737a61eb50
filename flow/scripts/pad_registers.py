import re

# Pads that are not registered: the clock pads, the forwarded result clock, the two static test pins,
# and the two resets, which go to reset synchronizers and the TAP's asynchronous clear.
UNREGISTERED = {"core_clk", "car_clk", "tck", "res_clk", "test_mode", "scan_en", "rst_n", "trst_n"}
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|s?dfb|sdf|dl)")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
MAX_LOGIC_DEPTH = 2  # the test and boundary-scan muxes between a pad and its flop, buffers aside
MAX_FANOUT = 4


def signal_pads(block):
    """Each signal pad instance with its port name and direction."""
    pads = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getSigType() != "SIGNAL":
            continue
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if master.startswith("sg13g2_IOPad") and iterm.getMTerm().getName() == "pad":
                pads.append((bterm.getName(), iterm.getInst(), "in" if master == "sg13g2_IOPadIn" else "out"))
    return pads


def _is_sequential(inst):
    return SEQUENTIAL.match(inst.getMaster().getName()) is not None


def _signal_iterms(inst, output):
    return [iterm for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getSigType() == "SIGNAL" and iterm.isOutputSignal() == output]


def _is_buffer(inst):
    return BUFFER.match(inst.getMaster().getName()) is not None


def _skipped(inst):
    master = inst.getMaster()
    return master.isBlock() or master.getName().startswith("sg13g2_IOPad")


def _loads(net, buffers):
    """The input pins that the net reaches, looking through buffers and inverters, which are collected."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or _skipped(iterm.getInst()):
            continue
        if _is_buffer(iterm.getInst()):
            buffers.add(iterm.getInst().getName())
            for output in _signal_iterms(iterm.getInst(), True):
                loads += _loads(output.getNet(), buffers)
        else:
            loads.append(iterm)
    return loads


def _driver(net, buffers):
    """The output pin that drives the net, looking back through buffers and inverters."""
    for iterm in net.getITerms():
        if not iterm.isOutputSignal() or _skipped(iterm.getInst()):
            continue
        if _is_buffer(iterm.getInst()):
            buffers.add(iterm.getInst().getName())
            sources = _signal_iterms(iterm.getInst(), False)
            return _driver(sources[0].getNet(), buffers) if sources else None
        return iterm
    return None


def _forward(net, depth, found, limit):
    buffers = set()
    loads = _loads(net, buffers)
    if len(loads) > MAX_FANOUT:
        return
    found |= buffers
    for iterm in loads:
        inst = iterm.getInst()
        if _is_sequential(inst):
            if iterm.getMTerm().getName() in ("D", "SCD"):
                found.add(inst.getName())
        elif depth < limit:
            found.add(inst.getName())
            for output in _signal_iterms(inst, True):
                _forward(output.getNet(), depth + 1, found, limit)


def _backward(net, depth, found):
    buffers = set()
    if len(_loads(net, set())) > MAX_FANOUT:
        return
    driver = _driver(net, buffers)
    if driver is None:
        return
    found |= buffers
    inst = driver.getInst()
    if _is_sequential(inst):
        found.add(inst.getName())
    elif depth < MAX_LOGIC_DEPTH:
        found.add(inst.getName())
        for source in _signal_iterms(inst, False):
            _backward(source.getNet(), depth + 1, found)


def is_sequential(inst):
    return _is_sequential(inst)


def pad_register_cells(block, input_depth=MAX_LOGIC_DEPTH):
    return set(pad_register_map(block, input_depth))


def pad_register_map(block, input_depth=MAX_LOGIC_DEPTH):
    """Names of the first flops behind every registered pad, with the muxes and buffers between, and their
    tie cells. Buffers do not count towards the depth, so repair buffers do not hide a flop. With an
    input depth of 0 only the flops that an input pad feeds directly are followed. The map gives each
    cell the pad that it was first found from."""
    owner = {}
    for port, pad, direction in signal_pads(block):
        if port in UNREGISTERED:
            continue
        pin = "p2c" if direction == "in" else "c2p"
        net = pad.findITerm(pin).getNet()
        if net is None:
            continue
        found = set()
        if direction == "in":
            _forward(net, 0, found, input_depth)
        else:
            _backward(net, 0, found)
        for name in found:
            owner.setdefault(name, pad)
    for inst in block.getInsts():
        if TIE.match(inst.getMaster().getName()):
            loads = [iterm.getInst().getName() for output in _signal_iterms(inst, True)
                     for iterm in output.getNet().getITerms() if iterm.isInputSignal()]
            if loads and all(load in owner for load in loads):
                owner[inst.getName()] = owner[loads[0]]
    return owner
