# -----------------------------------------------------------------------------
# prf_model.py: cycle-level reference model of the core domain
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Sizes and codes
# -----------------------------------------------------------------------------

SLOTS           = 6
SOURCES         = 12
BANKS           = 6
ENTRIES         = 64
REGISTERS       = 384
PRED_ENTRIES    = 64
COUNTER_RESET   = 1
COUNTER_MAX     = 3
DATA_MASK       = (1 << 64) - 1

CAUSE_DENIED      = 0b01
CAUSE_BYPASS_MISS = 0b10
CAUSE_NOT_READY   = 0b11

COUNTER_NAMES = (
    "issued",
    "delivered",
    "denied",
    "bypass_miss",
    "not_ready",
    "operand_bypass",
    "operand_file",
    "grants",
    "protocol",
)


def bank_of(tag):
    return (tag >> 6) & 0x7


def entry_of(tag):
    return tag & 0x3F


# -----------------------------------------------------------------------------
# Port bundles
# -----------------------------------------------------------------------------

@dataclass
class IssueSlot:
    valid:      int = 0
    id:         int = 0
    reissue:    int = 0
    src_valid:  list = field(default_factory=lambda: [0, 0])
    src_tag:    list = field(default_factory=lambda: [0, 0])
    src_bypass: list = field(default_factory=lambda: [0, 0])
    dst_valid:  int = 0
    dst_tag:    int = 0
    pidx:       int = 0


@dataclass
class CycleInputs:
    core_rst_n:    int = 1
    iss:           list = field(default_factory=lambda: [IssueSlot() for _ in range(SLOTS)])
    res_tag_valid: list = field(default_factory=lambda: [0] * SLOTS)
    res_tag:       list = field(default_factory=lambda: [0] * SLOTS)
    res_data:      list = field(default_factory=lambda: [0] * SLOTS)
    ren_valid:     list = field(default_factory=lambda: [0] * SLOTS)
    ren_pidx:      list = field(default_factory=lambda: [0] * SLOTS)


@dataclass
class CycleOutputs:
    opd_valid:   list
    opd_data:    list
    opd_defined: list
    rpl_valid:   list
    rpl_id:      list
    rpl_cause:   list
    prd_valid:   list
    prd_bypass:  list


# -----------------------------------------------------------------------------
# Issue group in flight
# -----------------------------------------------------------------------------

@dataclass
class Group:
    ops:           list
    granted:       list
    ports:         dict
    written:       dict = field(default_factory=dict)
    port_value:    dict = field(default_factory=dict)
    write_through: set = field(default_factory=set)


def file_reads(op):
    """Distinct registers that an op needs from the file, in source order."""
    registers = []
    for s in range(2):
        if op.src_valid[s] and (op.reissue or not op.src_bypass[s]):
            if op.src_tag[s] not in registers:
                registers.append(op.src_tag[s])
    return registers


def arbitrate(ops):
    """Grant the twelve bank ports to one issue group.

    Returns the per-slot grant and a map from each register on a port to its
    (bank, copy).
    """
    needs = [file_reads(op) if op.valid else [] for op in ops]
    granted = [bool(op.valid and not needs[i]) for i, op in enumerate(ops)]
    ports = {}
    used = [0] * BANKS

    for count in (1, 2):
        for i, op in enumerate(ops):
            if not op.valid or len(needs[i]) != count:
                continue
            new = [tag for tag in needs[i] if tag not in ports]
            demand = [0] * BANKS
            for tag in new:
                demand[bank_of(tag)] += 1
            if all(used[b] + demand[b] <= 2 for b in range(BANKS)):
                granted[i] = True
                for tag in new:
                    ports[tag] = (bank_of(tag), used[bank_of(tag)])
                    used[bank_of(tag)] += 1

    return granted, ports


# -----------------------------------------------------------------------------
# Core-domain model
# -----------------------------------------------------------------------------

class PrfModel:
    """Core domain of glaslyn_prf, one call of clock() per core_clk edge.

    outputs() gives what the ports show in the present cycle, from registers
    loaded at the previous edge. clock() then applies the edge that ends the
    cycle, with the inputs presented in it. The model starts as if the core
    reset had been held before cycle 0.
    """

    def __init__(self, held_stages=2):
        if held_stages not in (1, 2, 3):
            raise ValueError("HELD_STAGES must be 1, 2 or 3")
        self.held_stages = held_stages

        # mode bits and commands as seen by the core domain
        self.pred_enable = 1
        self.count_enable = 1
        self.clear_predictor_request = False
        self.clear_counters_request = False

        # file contents survive core reset, None is an unknown word
        self.file = [None] * REGISTERS

        # datapath output registers have no reset
        self.opd_data = [0] * SOURCES
        self.opd_defined = [False] * SOURCES
        self.rpl_id = [0] * SLOTS
        self.rpl_cause = [0] * SLOTS

        self.reset_q = 1
        self.apply_reset()

    # -------------------------------------------------------------------------
    # Reset
    # -------------------------------------------------------------------------

    def apply_reset(self):
        self.predictor = [[COUNTER_RESET, COUNTER_RESET] for _ in range(PRED_ENTRIES)]
        self.training = []
        self.held = [[None] * self.held_stages for _ in range(BANKS)]
        self.early_tag = [None] * BANKS
        self.written = [True] * REGISTERS
        self.replayed_entry = [None] * SLOTS
        self.stage_ar = None
        self.stage_rd = None
        self.stage_os = None
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.lane_error = [0] * BANKS

        self.opd_valid = [0] * SLOTS
        self.rpl_valid = [0] * SLOTS
        self.prd_valid = [0] * SLOTS
        self.prd_bypass = [0] * SOURCES

    # -------------------------------------------------------------------------
    # Ports
    # -------------------------------------------------------------------------

    def outputs(self):
        return CycleOutputs(
            opd_valid=list(self.opd_valid),
            opd_data=list(self.opd_data),
            opd_defined=list(self.opd_defined),
            rpl_valid=list(self.rpl_valid),
            rpl_id=list(self.rpl_id),
            rpl_cause=list(self.rpl_cause),
            prd_valid=list(self.prd_valid),
            prd_bypass=list(self.prd_bypass),
        )

    def count(self, name, amount=1):
        if self.count_enable:
            self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    # -------------------------------------------------------------------------
    # Bypass lookup
    # -------------------------------------------------------------------------

    def bypass(self, tag, live):
        """Youngest live or held result of a register, or None."""
        bank = bank_of(tag)
        if live[bank] is not None and live[bank][0] == entry_of(tag):
            return live[bank][1]
        for stage in self.held[bank]:
            if stage is not None and stage[0] == entry_of(tag):
                return stage[1]
        return None

    # -------------------------------------------------------------------------
    # Operand stage
    # -------------------------------------------------------------------------

    def operand_stage(self, group, live):
        """Outcome of the group in OS, and its training requests."""
        training = []
        trained = set()

        for i, op in enumerate(group.ops):
            self.opd_valid[i] = 0
            self.rpl_valid[i] = 0
            if not op.valid:
                continue

            hits = [self.bypass(op.src_tag[s], live) if op.src_valid[s] else None for s in range(2)]

            # training, lowest slot of an entry only
            if not op.reissue and op.pidx not in trained:
                trained.add(op.pidx)
                training.append((op.pidx, [
                    None if not op.src_valid[s] else hits[s] is not None for s in range(2)
                ]))

            # source resolution
            values = [None, None]
            kinds = [None, None]
            failures = []
            for s in range(2):
                if not op.src_valid[s]:
                    continue
                tag = op.src_tag[s]
                if hits[s] is not None:
                    values[s] = hits[s]
                    kinds[s] = "bypass"
                elif tag in group.ports:
                    if group.written[tag] or tag in group.write_through:
                        values[s] = group.port_value[tag]
                        kinds[s] = "file"
                    else:
                        failures.append(CAUSE_NOT_READY)
                else:
                    failures.append(CAUSE_BYPASS_MISS)

            if not group.granted[i]:
                cause = CAUSE_DENIED
            elif failures:
                cause = min(failures)
            else:
                cause = None

            if cause is None:
                self.opd_valid[i] = 1
                self.count("delivered")
                for s in range(2):
                    if kinds[s] is None:
                        continue
                    self.opd_data[2 * i + s] = values[s] if values[s] is not None else 0
                    self.opd_defined[2 * i + s] = values[s] is not None
                    self.count("operand_bypass" if kinds[s] == "bypass" else "operand_file")
            else:
                self.rpl_valid[i] = 1
                self.rpl_id[i] = op.id
                self.rpl_cause[i] = cause
                self.count({CAUSE_DENIED: "denied",
                            CAUSE_BYPASS_MISS: "bypass_miss",
                            CAUSE_NOT_READY: "not_ready"}[cause])

        return training

    # -------------------------------------------------------------------------
    # Clock edge
    # -------------------------------------------------------------------------

    def clock(self, inputs):
        """Apply one core_clk edge with the inputs of the cycle it ends."""
        if self.reset_q:
            self.apply_reset()
            self.clear_predictor_request = False
            self.clear_counters_request = False
            self.reset_q = 0 if inputs.core_rst_n else 1
            return

        # lookups read the counters before this edge's training write
        for i in range(SLOTS):
            self.prd_valid[i] = inputs.ren_valid[i] & 1
            for s in range(2):
                counter = self.predictor[inputs.ren_pidx[i]][s]
                predict = self.prd_valid[i] and self.pred_enable and counter >= 2
                self.prd_bypass[2 * i + s] = int(bool(predict))

        # operand stage, live data on res_data in this cycle
        live = [None] * BANKS
        for lane in range(BANKS):
            if self.early_tag[lane] is not None:
                live[lane] = (self.early_tag[lane], inputs.res_data[lane] & DATA_MASK)
        training = []
        if self.stage_os is not None:
            training = self.operand_stage(self.stage_os, live)
        else:
            self.opd_valid = [0] * SLOTS
            self.rpl_valid = [0] * SLOTS

        # training decided at the previous edge
        for pidx, outcome in self.training:
            for s in range(2):
                if outcome[s] is True:
                    self.predictor[pidx][s] = min(self.predictor[pidx][s] + 1, COUNTER_MAX)
                elif outcome[s] is False:
                    self.predictor[pidx][s] = max(self.predictor[pidx][s] - 1, 0)
        self.training = training
        if self.clear_predictor_request:
            self.predictor = [[COUNTER_RESET, COUNTER_RESET] for _ in range(PRED_ENTRIES)]
            self.clear_predictor_request = False

        # file write and held stages
        written_now = {}
        for lane in range(BANKS):
            entry = live[lane]
            if entry is not None:
                tag = (lane << 6) | entry[0]
                self.file[tag] = entry[1]
                written_now[tag] = entry[1]
            self.held[lane] = [entry] + self.held[lane][:-1]

        # scoreboard, a clear beats a set on one edge
        for tag in written_now:
            self.written[tag] = True
        for i, op in enumerate(inputs.iss):
            if op.valid and op.dst_valid:
                if bank_of(op.dst_tag) == i:
                    self.written[op.dst_tag] = False
                else:
                    self.count("protocol")

        # read address edge of the group in AR
        if self.stage_ar is not None:
            group = self.stage_ar
            for tag in group.ports:
                group.port_value[tag] = self.file[tag]
                if tag in written_now:
                    group.write_through.add(tag)

        # early result tags, a tag of the producer replayed at the edge before is dropped
        for lane in range(BANKS):
            self.early_tag[lane] = None
            if not inputs.res_tag_valid[lane]:
                continue
            tag = inputs.res_tag[lane]
            if bank_of(tag) != lane:
                self.lane_error[lane] = 1
                self.count("protocol")
            elif entry_of(tag) != self.replayed_entry[lane]:
                self.early_tag[lane] = entry_of(tag)

        # replayed destinations, kept for the next edge only
        self.replayed_entry = [None] * SLOTS
        if self.stage_os is not None:
            for i, op in enumerate(self.stage_os.ops):
                if self.rpl_valid[i] and op.dst_valid and bank_of(op.dst_tag) == i:
                    self.replayed_entry[i] = entry_of(op.dst_tag)

        # issue
        ops = [IssueSlot(op.valid, op.id, op.reissue, list(op.src_valid), list(op.src_tag),
                         list(op.src_bypass), op.dst_valid, op.dst_tag, op.pidx)
               for op in inputs.iss]
        granted, ports = arbitrate(ops)
        group = Group(ops, granted, ports)
        for op in ops:
            for s in range(2):
                if op.valid and op.src_valid[s]:
                    group.written[op.src_tag[s]] = self.written[op.src_tag[s]]
        self.count("issued", sum(op.valid for op in ops))
        self.count("grants", len(ports))

        self.stage_os = self.stage_rd
        self.stage_rd = self.stage_ar
        self.stage_ar = group if any(op.valid for op in ops) else None

        # counter clear beats an increment on one edge
        if self.clear_counters_request:
            self.counters = {name: 0 for name in COUNTER_NAMES}
            self.lane_error = [0] * BANKS
            self.clear_counters_request = False

        self.reset_q = 0 if inputs.core_rst_n else 1
