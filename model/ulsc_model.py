# ==============================================================================
# ulsc_model.py  Bit-exact reference model of the ULSC block
# ==============================================================================

import bisect
from collections import deque
from dataclasses import dataclass

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

LANES          = 32
WINDOW_BEATS   = 32
ANTENNAS       = 8
USERS          = 256
FIFO_DEPTH     = 4
DITHER_SEED    = 0x9E3779B9
CONTROL_RESET  = 0x000C0836
CONTROL_MASK   = 0x003F0F77
IDENT_BASE     = 0x554C0100
STATUS_READY   = 0x4

SPAN_MIN       = 24
SPAN_MAX       = 32

SS_HOLD        = 0
SS_ADVANCE     = 1
SS_RETARD      = 2

OKAY           = 0
SLVERR         = 2
DECERR         = 3

# ------------------------------------------------------------------------------
# Address map
# ------------------------------------------------------------------------------

ADDRESS_STATUS       = 0x0000
ADDRESS_IDENT        = 0x0004
ADDRESS_CONTROL      = 0x0010
ADDRESS_RANGE_DROPS  = 0x0014
ADDRESS_FRAME_ERRORS = 0x0018
ADDRESS_CMD_DROPS    = 0x001C
ADDRESS_WINDOWS      = 0x0020
ADDRESS_COMMANDS     = 0x0024
CONFIG_BASE          = 0x1000
STATE_BASE           = 0x1800
LOG_BASE             = 0x2000
PROFILE_BASE         = 0x4000
PROFILE_STRIDE       = 0x0800

COUNTER_ADDRESSES = (ADDRESS_RANGE_DROPS, ADDRESS_FRAME_ERRORS, ADDRESS_CMD_DROPS,
                     ADDRESS_WINDOWS, ADDRESS_COMMANDS)

# Pipeline edges after E0
EDGE_READ        = 2
EDGE_PROFILE     = 6
EDGE_FIFO_CHECK  = 13
EDGE_LOG         = 14
EDGE_STATE       = 15


# ------------------------------------------------------------------------------
# Bit helpers
# ------------------------------------------------------------------------------

def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >= 1 << (width - 1):
        value -= 1 << width
    return value


def strobe_mask(strb):
    mask = 0
    for byte in range(4):
        if strb >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def merge_word(old, data, strb):
    mask = strobe_mask(strb)
    return (old & ~mask & 0xFFFFFFFF) | (data & mask)


def noise_scale(span):
    return (2048 + span) // (2 * span)


def tuser_fields(tuser):
    return bits(tuser, 6, 3), bits(tuser, 3, 3), bits(tuser, 0, 3)


def user_address(cell, slot, user):
    return (cell * 5 + slot) * 8 + user


# ------------------------------------------------------------------------------
# Register and entry layouts
# ------------------------------------------------------------------------------

@dataclass
class Control:
    power_shift:    int = 6
    alpha:          int = 3
    peak_fraction:  int = 8
    noise_fraction: int = 12

    @classmethod
    def from_word(cls, word):
        return cls(bits(word, 0, 3), bits(word, 4, 3), bits(word, 8, 4), bits(word, 16, 6))

    def to_word(self):
        return (self.power_shift
                | self.alpha << 4
                | self.peak_fraction << 8
                | self.noise_fraction << 16)


@dataclass
class Config:
    target:     int = 0
    enable:     int = 0
    sir_target: int = 0
    sir_floor:  int = 0
    ss_step:    int = 0
    ss_period:  int = 0
    restart:    int = 0

    @classmethod
    def from_entry(cls, entry):
        return cls(target     = bits(entry, 0, 7),
                   enable     = bits(entry, 7, 1),
                   sir_target = bits(entry, 8, 8),
                   sir_floor  = bits(entry, 16, 8),
                   ss_step    = bits(entry, 24, 3),
                   ss_period  = bits(entry, 28, 4),
                   restart    = bits(entry, 32, 1))

    def to_entry(self):
        return (self.target
                | self.enable << 7
                | self.sir_target << 8
                | self.sir_floor << 16
                | self.ss_step << 24
                | self.ss_period << 28
                | self.restart << 32)


@dataclass
class State:
    acc:           int = 0
    count:         int = 0
    ss_total:      int = 0
    tpc_total:     int = 0
    last_position: int = 0
    last_no_path:  int = 0
    window_count:  int = 0
    last_dropped:  int = 0

    @classmethod
    def from_entry(cls, entry):
        return cls(acc           = to_signed(bits(entry, 0, 12), 12),
                   count         = bits(entry, 12, 4),
                   ss_total      = to_signed(bits(entry, 16, 8), 8),
                   tpc_total     = to_signed(bits(entry, 24, 8), 8),
                   last_position = bits(entry, 32, 7),
                   last_no_path  = bits(entry, 39, 1),
                   window_count  = bits(entry, 40, 8),
                   last_dropped  = bits(entry, 48, 1))

    def to_entry(self):
        return ((self.acc & 0xFFF)
                | (self.count & 0xF) << 12
                | (self.ss_total & 0xFF) << 16
                | (self.tpc_total & 0xFF) << 24
                | (self.last_position & 0x7F) << 32
                | (self.last_no_path & 1) << 39
                | (self.window_count & 0xFF) << 40
                | (self.last_dropped & 1) << 48)


def command_word(user, ss, tpc_up, no_path, sir_low, sequence):
    return (user << 8
            | ss << 6
            | int(tpc_up) << 5
            | int(no_path) << 4
            | int(sir_low) << 3
            | (sequence & 7))


def profile_word(lanes, bank, upper):
    field_low = 2 * upper
    return lanes[bank + 8 * field_low] | lanes[bank + 8 * (field_low + 1)] << 16


def set_profile_word(lanes, bank, upper, word):
    field_low = 2 * upper
    lanes[bank + 8 * field_low]       = word & 0xFFFF
    lanes[bank + 8 * (field_low + 1)] = word >> 16


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

def beat_samples(tdata):
    samples = []
    for antenna in range(ANTENNAS):
        in_phase   = to_signed(bits(tdata, 20 * antenna, 10), 10)
        quadrature = to_signed(bits(tdata, 20 * antenna + 10, 10), 10)
        samples.append((in_phase, quadrature))
    return samples


def pack_samples(samples):
    tdata = 0
    for antenna, (in_phase, quadrature) in enumerate(samples):
        tdata |= (in_phase & 0x3FF) << (20 * antenna)
        tdata |= (quadrature & 0x3FF) << (20 * antenna + 10)
    return tdata


def raw_power(tdata):
    return sum(i * i + q * q for i, q in beat_samples(tdata))


def beat_power(tdata, power_shift):
    return min(0xFFFF, raw_power(tdata) >> power_shift)


# ------------------------------------------------------------------------------
# Dithered profile update
# ------------------------------------------------------------------------------

def rotate_right(value, amount):
    amount %= 32
    return ((value >> amount) | (value << (32 - amount))) & 0xFFFFFFFF


def dither_lane(register, lane, alpha):
    return (rotate_right(register, lane) & 0x7F) & ((1 << alpha) - 1)


def dither_step(register):
    feedback = (bits(register, 31, 1) ^ bits(register, 21, 1)
                ^ bits(register, 1, 1) ^ bits(register, 0, 1))
    return ((register << 1) & 0xFFFFFFFF) | feedback


def update_profile(old, powers, register, alpha, span):
    new = [0] * LANES
    for lane in range(span):
        difference = powers[lane] - old[lane]
        new[lane] = old[lane] + ((difference + dither_lane(register, lane, alpha)) >> alpha)
    return new


# ------------------------------------------------------------------------------
# Peak, noise floor, threshold, first path
# ------------------------------------------------------------------------------

@dataclass
class PathResult:
    peak:        int
    peak_lane:   int
    total:       int
    noise:       int
    threshold:   int
    first:       int
    no_path:     bool
    numerator:   int
    denominator: int
    offset:      int
    position:    int


def interpolation_offset(first, ym, y0, yp, span):
    numerator   = yp - ym
    denominator = 2 * y0 - ym - yp
    if first == 0 or first == span - 1 or denominator <= 0:
        return 0
    magnitude = 4 * abs(numerator)
    if magnitude < denominator:
        return 0
    step = 1 if magnitude < 3 * denominator else 2
    if numerator > 0:
        return step
    return -step


def find_first_path(lanes, control, span):
    peak      = max(lanes[:span])
    peak_lane = lanes[:span].index(peak)
    total     = sum(lanes[:span])
    noise     = min(0xFFFF, (total * noise_scale(span)) >> 10)
    threshold = max((peak * control.peak_fraction) >> 4, (noise * control.noise_fraction) >> 2)

    above = [lane for lane in range(span) if lanes[lane] > threshold]
    if not above:
        return PathResult(peak, peak_lane, total, noise, threshold, 0, True, 0, 0, 0, 0)

    first = above[0]
    ym = lanes[first - 1] if first > 0 else 0
    y0 = lanes[first]
    yp = lanes[first + 1] if first < span - 1 else 0
    offset = interpolation_offset(first, ym, y0, yp, span)
    return PathResult(peak, peak_lane, total, noise, threshold, first, False,
                      yp - ym, 2 * y0 - ym - yp, offset, 4 * first + offset)


def log_entry(result):
    return (result.position
            | int(result.no_path) << 7
            | result.peak << 8
            | (result.noise >> 8) << 24)


# ------------------------------------------------------------------------------
# Loop decision
# ------------------------------------------------------------------------------

@dataclass
class Decision:
    ss:      int
    tpc_up:  bool
    sir_low: bool
    sent:    State
    dropped: State


def loop_decide(config, state, result):
    if config.restart:
        state = State()

    no_path = result.no_path
    sir_low = not no_path and result.peak * 4 < result.noise * config.sir_floor
    trusted = not no_path and not sir_low
    tpc_up  = no_path or result.peak * 4 < result.noise * config.sir_target
    error   = to_signed(result.position - config.target, 8)

    # ACC and COUNT wrap at their field widths, as the entry stores them
    acc   = state.acc
    count = state.count
    if trusted:
        acc   = to_signed(acc + error, 12)
        count = (count + 1) & 0xF

    # SS decision
    ss = SS_HOLD
    if config.ss_period == 0:
        acc   = 0
        count = 0
    elif trusted and count == config.ss_period:
        limit = config.ss_period * config.ss_step
        if 2 * acc >= limit:
            ss = SS_ADVANCE
        elif 2 * acc <= -limit:
            ss = SS_RETARD
        acc   = 0
        count = 0

    # Written state, sent or dropped
    ss_move  = {SS_HOLD: 0, SS_ADVANCE: 1, SS_RETARD: -1}[ss]
    tpc_move = 1 if tpc_up else -1
    common = dict(last_position = result.position,
                  last_no_path  = int(no_path),
                  window_count  = (state.window_count + 1) & 0xFF)
    sent = State(acc, count,
                 to_signed(state.ss_total + ss_move, 8),
                 to_signed(state.tpc_total + tpc_move, 8),
                 last_dropped=0, **common)
    dropped = State(state.acc, state.count, state.ss_total, state.tpc_total,
                    last_dropped=1, **common)
    return Decision(ss, tpc_up, sir_low, sent, dropped)


# ------------------------------------------------------------------------------
# Address decoding
# ------------------------------------------------------------------------------

def decode(address):
    if address <= 0x0007:
        return "status"
    if 0x0010 <= address <= 0x0027:
        return "register"
    if 0x1000 <= address <= 0x17FF:
        return "config"
    if 0x1800 <= address <= 0x1FFF:
        return "state"
    if 0x2000 <= address <= 0x23FF:
        return "log"
    if 0x4000 <= address <= 0x7FFF:
        return "profile"
    return None


def response(address, write):
    region = decode(address)
    if region is None:
        return DECERR

    # Unaligned inside a mapped region
    if address % 4:
        return SLVERR

    if write and region in ("status", "log"):
        return SLVERR
    if write and region == "register" and address != ADDRESS_CONTROL:
        return SLVERR
    return OKAY


def entry_user(address):
    region = decode(address)
    if region == "log":
        return (address >> 2) & 0xFF
    if region in ("config", "state", "profile"):
        return (address >> 3) & 0xFF
    return None


# ------------------------------------------------------------------------------
# Cycle model of the block
# ------------------------------------------------------------------------------

@dataclass
class Line:
    tready: int = 1
    tvalid: int = 0
    tlast:  int = 0
    tuser:  int = 0
    tdata:  int = 0


@dataclass
class Window:
    user:        int
    tuser:       int
    first_line:  int
    last_line:   int
    e0:          int
    beats:       list
    powers:      list = None
    old:         list = None
    new:         list = None
    result:      PathResult = None
    config:      Config = None
    state_read:  State = None
    decision:    Decision = None
    dropped:     bool = False
    command:     int = None
    accept_edge: int = None


@dataclass
class OamWrite:
    cycle:    int
    address:  int
    data:     int
    strb:     int
    applied:  int = None


class Ulsc:
    def __init__(self, span=32):
        if not SPAN_MIN <= span <= SPAN_MAX:
            raise ValueError(f"SEARCH_SPAN {span} outside {SPAN_MIN}..{SPAN_MAX}")
        self.span = span

        # Banks after initialization
        self.profile = [[0] * LANES for _ in range(USERS)]
        self.config  = [0] * USERS
        self.state   = [0] * USERS
        self.log     = [0] * USERS

        # Registers
        self.control  = CONTROL_RESET
        self.counters = {address: 0 for address in COUNTER_ADDRESSES}
        self.dither   = DITHER_SEED
        self.sequence = 0
        self.fifo     = deque()

        # Receiver
        self.syncing      = True
        self.beats        = []
        self.beat_count   = 0
        self.window_tuser = None
        self.window_first = None
        self.window_error = False

        # Records
        self.windows    = []
        self.bad_ends   = []
        self.accepted   = []
        self.history    = {}
        self.schedule   = {}
        self.held       = {}
        self.oam_writes = []
        self.end_edge   = 0

    # --------------------------------------------------------------------------
    # Word access
    # --------------------------------------------------------------------------

    def read_word(self, address):
        region = decode(address)
        upper  = (address >> 2) & 1
        user   = entry_user(address)
        if region == "status":
            return STATUS_READY if address == ADDRESS_STATUS else IDENT_BASE | self.span
        if region == "register":
            if address == ADDRESS_CONTROL:
                return self.control
            return self.counters.get(address, 0)
        if region == "config":
            return bits(self.config[user], 32 * upper, 32)
        if region == "state":
            return bits(self.state[user], 32 * upper, 32)
        if region == "log":
            return self.log[user]
        if region == "profile":
            bank = (address - PROFILE_BASE) // PROFILE_STRIDE
            return profile_word(self.profile[user], bank, upper)
        return 0

    def _record(self, address, edge):
        value = self.read_word(address)
        changes = self.history.setdefault(address, [])
        if changes and changes[-1][0] == edge:
            changes[-1] = (edge, value)
        elif not changes or changes[-1][1] != value:
            changes.append((edge, value))

    def _record_entry(self, region, user, edge):
        if region == "profile":
            for bank in range(8):
                for upper in range(2):
                    self._record(PROFILE_BASE + bank * PROFILE_STRIDE + 8 * user + 4 * upper, edge)
        elif region == "log":
            self._record(LOG_BASE + 4 * user, edge)
        else:
            base = CONFIG_BASE if region == "config" else STATE_BASE
            self._record(base + 8 * user, edge)
            self._record(base + 8 * user + 4, edge)

    def value_at(self, address, edge):
        changes  = self.history.get(address, [])
        position = bisect.bisect_right(changes, (edge, 1 << 64)) - 1
        if position >= 0:
            return changes[position][1]
        if decode(address) == "status":
            return self.read_word(address)
        if address == ADDRESS_CONTROL:
            return CONTROL_RESET
        return 0

    def write_word(self, address, data, strb, edge=0):
        result = response(address, write=True)
        if result != OKAY:
            return result
        region = decode(address)
        user   = entry_user(address)
        upper  = (address >> 2) & 1
        if region == "register":
            self.control = merge_word(self.control, data, strb) & CONTROL_MASK
            self._record(ADDRESS_CONTROL, edge)
            return OKAY
        if region in ("config", "state"):
            bank = self.config if region == "config" else self.state
            old  = bits(bank[user], 32 * upper, 32)
            new  = merge_word(old, data, strb)
            bank[user] = (bank[user] & ~(0xFFFFFFFF << (32 * upper))) | new << (32 * upper)
        elif region == "profile":
            bank  = (address - PROFILE_BASE) // PROFILE_STRIDE
            lanes = self.profile[user]
            set_profile_word(lanes, bank, upper, merge_word(profile_word(lanes, bank, upper), data, strb))
        self._record_entry(region, user, edge)
        return OKAY

    # --------------------------------------------------------------------------
    # Receiver
    # --------------------------------------------------------------------------

    def _receive(self, line, line_number, edge):
        if self.syncing:
            if line.tlast:
                self.syncing = False
            return

        # Beat checks
        if self.beat_count == 0:
            self.window_tuser = line.tuser
            self.window_first = line_number
            self.window_error = False
            self.beats = []
        elif line.tuser != self.window_tuser:
            self.window_error = True
        if self.beat_count < WINDOW_BEATS:
            self.beats.append(line.tdata)
        self.beat_count += 1
        if self.beat_count == WINDOW_BEATS and not line.tlast:
            self.window_error = True
        if not line.tlast:
            return

        # Window end
        framed = not self.window_error and self.beat_count == WINDOW_BEATS
        self.beat_count = 0
        cell, slot, user = tuser_fields(self.window_tuser)
        if not framed:
            self._count(ADDRESS_FRAME_ERRORS, edge)
            self.bad_ends.append(("frame", line_number, edge))
            return
        if cell > 5 or slot > 4:
            self._count(ADDRESS_RANGE_DROPS, edge)
            self.bad_ends.append(("range", line_number, edge))
            return

        window = Window(user_address(cell, slot, user), self.window_tuser,
                        self.window_first, line_number, edge, self.beats)
        self.windows.append(window)
        self._count(ADDRESS_WINDOWS, edge)
        self._at(edge + EDGE_READ, self._read_stage, window)
        self._at(edge + EDGE_PROFILE, self._profile_stage, window)
        self._at(edge + EDGE_FIFO_CHECK, self._fifo_check_stage, window)
        self._at(edge + EDGE_LOG, self._log_stage, window)
        self._at(edge + EDGE_STATE, self._state_stage, window)

    def _count(self, address, edge):
        self.counters[address] = (self.counters[address] + 1) & 0xFFFF
        self._record(address, edge)

    def _at(self, edge, action, window):
        self.schedule.setdefault(edge, []).append((action, window))

    # --------------------------------------------------------------------------
    # Pipeline stages
    # --------------------------------------------------------------------------

    def _read_stage(self, window, edge):
        control = Control.from_word(self.control)
        user    = window.user

        window.powers = [beat_power(tdata, control.power_shift) for tdata in window.beats]
        window.old    = list(self.profile[user])
        window.new    = update_profile(window.old, window.powers, self.dither, control.alpha, self.span)
        self.dither   = dither_step(self.dither)

        window.result     = find_first_path(window.new, control, self.span)
        window.config     = Config.from_entry(self.config[user])
        window.state_read = State.from_entry(self.state[user])
        if window.config.enable:
            window.decision = loop_decide(window.config, window.state_read, window.result)

    def _profile_stage(self, window, edge):
        self.profile[window.user] = list(window.new)
        self._record_entry("profile", window.user, edge)

    def _fifo_check_stage(self, window, edge):
        if window.decision is None:
            return
        if len(self.fifo) >= FIFO_DEPTH:
            window.dropped = True
            self._count(ADDRESS_CMD_DROPS, edge)

    def _log_stage(self, window, edge):
        self.log[window.user] = log_entry(window.result)
        self._record_entry("log", window.user, edge)

    def _state_stage(self, window, edge):
        decision = window.decision
        if decision is None:
            return
        written = decision.dropped if window.dropped else decision.sent
        self.state[window.user] = written.to_entry()
        self._record_entry("state", window.user, edge)
        if window.dropped:
            return
        result = window.result
        window.command = command_word(window.user, decision.ss, decision.tpc_up,
                                      result.no_path, decision.sir_low, self.sequence)
        self.sequence = (self.sequence + 1) & 7
        self.fifo.append(window)

    # --------------------------------------------------------------------------
    # OAM writes during the stream
    # --------------------------------------------------------------------------

    def _writeback_edge(self, address, edge):
        region = decode(address)
        if region not in ("profile", "state"):
            return None
        user   = entry_user(address)
        offset = EDGE_PROFILE if region == "profile" else EDGE_STATE
        for window in reversed(self.windows):
            if window.user == user and window.e0 <= edge:
                if window.e0 + offset > edge:
                    return window.e0 + offset
                return None
        return None

    def _apply_oam(self, write, edge):
        write.applied = edge
        result = self.write_word(write.address, write.data, write.strb, edge)
        if result != OKAY:
            raise ValueError(f"OAM write to {write.address:#06x} during the stream is not OKAY")

    # --------------------------------------------------------------------------
    # Stream run
    # --------------------------------------------------------------------------

    def run(self, lines, oam_writes=()):
        pending = deque(sorted(oam_writes, key=lambda write: write.cycle))
        self.oam_writes.extend(pending)
        idle = Line()
        edge = 0
        while True:
            edge += 1
            line_number = edge - 1
            line = lines[line_number] if line_number < len(lines) else idle

            # Command port, before this edge's push, so a new command leaves one edge later
            if self.fifo and line.tready:
                window = self.fifo.popleft()
                window.accept_edge = edge
                self.accepted.append(window)
                self._count(ADDRESS_COMMANDS, edge)

            # Input register
            if line.tvalid:
                self._receive(line, line_number, edge)

            # Pipeline
            for action, window in self.schedule.pop(edge, []):
                action(window, edge)

            # OAM writes; one to an entry in flight lands after that window's write-back
            for write in self.held.pop(edge, []):
                self._apply_oam(write, edge)
            while pending and pending[0].cycle <= edge:
                write = pending.popleft()
                hold = self._writeback_edge(write.address, edge)
                if hold is None:
                    self._apply_oam(write, edge)
                else:
                    self.held.setdefault(hold, []).append(write)

            if (line_number >= len(lines) and not self.schedule and not self.fifo
                    and not self.held and not pending):
                break
        self.end_edge = edge
        self._check_oam_placement()
        return self

    def _check_oam_placement(self):
        for write in self.oam_writes:
            region = decode(write.address)
            user   = entry_user(write.address)
            cycle  = write.cycle
            for window in self.windows:
                if region in ("profile", "state") and window.user == user:
                    if cycle <= window.last_line < cycle + 64:
                        raise ValueError(f"OAM write at {cycle} to {write.address:#06x} is less than "
                                         f"64 cycles before the last beat on line {window.last_line}")
                if region == "config" and window.user == user:
                    if cycle - 64 < window.e0 < cycle + 64:
                        raise ValueError(f"configuration write at {cycle} near window E0 {window.e0}")
                if region == "register":
                    if window.first_line <= cycle + 64 and window.e0 + EDGE_FIFO_CHECK >= cycle - 4:
                        raise ValueError(f"CONTROL write at {cycle} overlaps the window "
                                         f"of lines {window.first_line}..{window.last_line}")

    # --------------------------------------------------------------------------
    # Results
    # --------------------------------------------------------------------------

    def commands(self):
        return [window.command for window in self.accepted]

    def latencies(self):
        return [window.accept_edge - window.e0 for window in self.accepted]

    def read_expectation(self, address, cycle, spread=31):
        before = self.value_at(address, cycle)
        after  = self.value_at(address, cycle + spread)
        changes = [change for change in self.history.get(address, [])
                   if cycle < change[0] <= cycle + spread]
        if len(changes) > 1:
            raise ValueError(f"read of {address:#06x} at {cycle} sees {len(changes)} changes")
        return before, after


# ------------------------------------------------------------------------------
# Window-level function
# ------------------------------------------------------------------------------

def process_window(beats, old, control, span, register=DITHER_SEED):
    powers = [beat_power(tdata, control.power_shift) for tdata in beats]
    new    = update_profile(old, powers, register, control.alpha, span)
    return new, find_first_path(new, control, span)
