# ----------------------------------------------------------------------------
# banff_ref.py
# Packet-level reference model of the router
# ----------------------------------------------------------------------------

from collections import deque, namedtuple

DEPTH        = 5
PORTS        = 8
DIMENSIONS   = 7
VCS          = 3
LOCAL_PORT   = 7
ESCAPE_VC    = 0
ADAPTIVE_VCS = (1, 2)
NODE_MASK    = 0x7F

CONFIG_ENDPOINT = 0xFFF
RESPONSE_OWNER  = "config"

# flit outcomes at an input
ROUTE  = "route"
CONFIG = "config"
DROP   = "drop"
IGNORE = "ignore"

# ============================================================================
# Register map
# ============================================================================

ADDR_NODE_ID      = 0x00
ADDR_DIM_MAP      = 0x10
ADDR_CREDIT_LIMIT = 0x20
ADDR_PORT_ENABLE  = 0x30
ADDR_PORT_IDLE    = 0x31

WIDTH_NODE_ID      = 7
WIDTH_DIM_MAP      = 3
WIDTH_CREDIT_LIMIT = 4
WIDTH_PORT_ENABLE  = 8

RESPONSE_WRITE   = 0x01
RESPONSE_REFUSED = 0x20
RESPONSE_UNKNOWN = 0x40
RESPONSE_MARK    = 0x80

Response = namedtuple("Response", "address write unknown data refused")
Choices = namedtuple("Choices", "legal zero_load")


def mask(width):
    return (1 << width) - 1


# ============================================================================
# Flit and sideband packing
# ============================================================================

def word_from_flit(flit):
    word = 0
    for k in range(8):
        word |= ((flit >> (64 * k)) & 0xFF) << (8 * k)
    return word


def flit_from_word(word):
    flit = 0
    for k in range(8):
        flit |= ((word >> (8 * k)) & 0xFF) << (64 * k)
    return flit


def request_word(address, write, data=0):
    return (address & 0xFF) | (int(bool(write)) << 8) | ((data & 0xFF) << 16)


def response_word(address, write, unknown, data, refused=False):
    status = RESPONSE_MARK | (RESPONSE_UNKNOWN if unknown else 0)
    status |= RESPONSE_REFUSED if refused else 0
    status |= RESPONSE_WRITE if write else 0
    return (address & 0xFF) | (status << 8) | ((data & 0xFF) << 16)


def decode_response(word):
    status = (word >> 8) & 0xFF
    return Response(address=word & 0xFF,
                    write=bool(status & RESPONSE_WRITE),
                    unknown=bool(status & RESPONSE_UNKNOWN),
                    data=(word >> 16) & 0xFF,
                    refused=bool(status & RESPONSE_REFUSED))


def pack_sideband(vc, head, tail, dest=0, endpoint=0, valid=True):
    return (int(valid) | ((vc & 3) << 1) | (int(head) << 3) | (int(tail) << 4)
            | ((dest & NODE_MASK) << 5) | ((endpoint & 0xFFF) << 12))


def unpack_sideband(sideband):
    return dict(valid=bool(sideband & 1),
                vc=(sideband >> 1) & 3,
                head=bool(sideband >> 3 & 1),
                tail=bool(sideband >> 4 & 1),
                dest=(sideband >> 5) & NODE_MASK,
                endpoint=(sideband >> 12) & 0xFFF)


# ============================================================================
# Router state
# ============================================================================

class Router:

    def __init__(self, depth=DEPTH):
        self.depth = depth
        self.reset()

    def reset(self):
        self.node_id = 0
        self.dim_map = list(range(DIMENSIONS))
        self.credit_limit = [self.depth] * PORTS
        self.port_enable = mask(WIDTH_PORT_ENABLE)

        self.owner = [[None] * VCS for _ in range(PORTS)]
        self.credits = [[self.depth] * VCS for _ in range(PORTS)]
        self.loaded_limit = [self.depth] * PORTS
        self.sent_kinds = [[deque(maxlen=16) for _ in range(VCS)]
                           for _ in range(PORTS)]
        self.busy = [False] * PORTS

        self.held = [[0] * VCS for _ in range(PORTS)]
        self.open_packet = [[False] * VCS for _ in range(PORTS)]
        self.dropping = [[False] * VCS for _ in range(PORTS)]

    # ---- derived status ----------------------------------------------------

    def enabled(self, port):
        return bool(self.port_enable >> port & 1)

    def outstanding(self, port, vc):
        return self.loaded_limit[port] - self.credits[port][vc]

    def packet_outstanding(self, port, vc):
        # Credits return in the order of their flits, so the last flits sent
        # are the ones still out. Flits not in the history count as packets.
        count = self.outstanding(port, vc)
        if count <= 0:
            return False
        kinds = list(self.sent_kinds[port][vc])
        return count > len(kinds) or any(
            kind != RESPONSE_OWNER for kind in kinds[-count:])

    def port_is_idle(self, port):
        held = sum(self.held[port]) > 0 or any(self.open_packet[port])
        if port == LOCAL_PORT:
            unowned = all(owner in (None, RESPONSE_OWNER)
                          for owner in self.owner[port])
            quiet = not any(self.packet_outstanding(port, vc)
                            for vc in range(VCS))
            return unowned and quiet and not held
        unowned = all(owner is None for owner in self.owner[port])
        full = all(self.outstanding(port, vc) == 0 for vc in range(VCS))
        return unowned and full and not held

    def observe(self):
        # A dimension port that is busy after any change reads busy at the
        # next access to PORT_IDLE
        for port in range(PORTS):
            if port != LOCAL_PORT and not self.port_is_idle(port):
                self.busy[port] = True

    @property
    def port_idle(self):
        return sum(1 << port for port in range(PORTS)
                   if self.port_is_idle(port) and not self.busy[port])

    def read_port_idle(self):
        value = self.port_idle
        for port in range(PORTS):
            self.busy[port] = port != LOCAL_PORT and not self.port_is_idle(port)
        return value

    # ---- output VCs --------------------------------------------------------

    def allocatable(self, output, vc):
        if self.owner[output][vc] is not None:
            return False
        return vc == ESCAPE_VC or self.outstanding(output, vc) == 0

    def grant(self, output, vc, owner):
        if not self.allocatable(output, vc):
            raise ValueError(f"output {output} VC {vc} is not allocatable")
        self.owner[output][vc] = owner
        self.observe()

    def send(self, output, vc, tail):
        if self.credits[output][vc] <= 0:
            raise ValueError(f"output {output} VC {vc} has no credit")
        self.credits[output][vc] -= 1
        kind = self.owner[output][vc] or "packet"
        self.sent_kinds[output][vc].append(
            RESPONSE_OWNER if kind == RESPONSE_OWNER else "packet")
        self.observe()
        if tail:
            self.owner[output][vc] = None

    def credit_in(self, output, vc):
        self.credits[output][vc] += 1
        self.observe()

    # ---- inputs ------------------------------------------------------------

    def is_config_packet(self, head, tail, dest, endpoint):
        return (head and tail and dest == self.node_id
                and endpoint == CONFIG_ENDPOINT)

    def receive(self, port, vc, head, tail, dest=0, endpoint=0):
        # VC 0 of input 7 is judged against NODE_ID at the call, so call this
        # when the head reaches the front of that queue with no access
        # outstanding, which is when the router makes the test.
        if vc >= VCS:
            return IGNORE

        if head and self.open_packet[port][vc]:
            return DROP
        if not head and not self.open_packet[port][vc]:
            return DROP

        if head:
            self.dropping[port][vc] = (
                port == LOCAL_PORT and vc == ESCAPE_VC
                and not self.is_config_packet(head, tail, dest, endpoint))
        self.open_packet[port][vc] = not tail

        if self.dropping[port][vc]:
            return DROP
        self.held[port][vc] += 1
        self.observe()
        if port == LOCAL_PORT and vc == ESCAPE_VC:
            return CONFIG
        return ROUTE

    def depart(self, port, vc):
        if self.held[port][vc] == 0:
            raise ValueError(f"input {port} VC {vc} holds no flit")
        self.held[port][vc] -= 1
        self.observe()

    # ---- configuration -----------------------------------------------------

    def known_address(self, address):
        return (address in (ADDR_NODE_ID, ADDR_PORT_ENABLE, ADDR_PORT_IDLE)
                or ADDR_DIM_MAP <= address < ADDR_DIM_MAP + DIMENSIONS
                or ADDR_CREDIT_LIMIT <= address < ADDR_CREDIT_LIMIT + PORTS)

    def read_register(self, address):
        if address == ADDR_NODE_ID:
            return self.node_id
        if ADDR_DIM_MAP <= address < ADDR_DIM_MAP + DIMENSIONS:
            return self.dim_map[address - ADDR_DIM_MAP]
        if ADDR_CREDIT_LIMIT <= address < ADDR_CREDIT_LIMIT + PORTS:
            return self.credit_limit[address - ADDR_CREDIT_LIMIT]
        if address == ADDR_PORT_ENABLE:
            return self.port_enable
        if address == ADDR_PORT_IDLE:
            return self.read_port_idle()
        return 0

    def refuses_write(self, address):
        # A limit that an enabled output's counters were not loaded from
        # would keep its adaptive VCs and PORT_IDLE bit false.
        return (ADDR_CREDIT_LIMIT <= address < ADDR_CREDIT_LIMIT + PORTS
                and self.enabled(address - ADDR_CREDIT_LIMIT))

    def write_register(self, address, data):
        if self.refuses_write(address):
            return
        if address == ADDR_NODE_ID:
            self.node_id = data & mask(WIDTH_NODE_ID)
        elif ADDR_DIM_MAP <= address < ADDR_DIM_MAP + DIMENSIONS:
            self.dim_map[address - ADDR_DIM_MAP] = data & mask(WIDTH_DIM_MAP)
        elif ADDR_CREDIT_LIMIT <= address < ADDR_CREDIT_LIMIT + PORTS:
            self.credit_limit[address - ADDR_CREDIT_LIMIT] = (
                data & mask(WIDTH_CREDIT_LIMIT))
        elif address == ADDR_PORT_ENABLE:
            value = data & mask(WIDTH_PORT_ENABLE)
            rising = value & ~self.port_enable
            self.port_enable = value
            # Flits still out stay counted across the reload
            for port in range(PORTS):
                if rising >> port & 1:
                    move = self.credit_limit[port] - self.loaded_limit[port]
                    self.credits[port] = [count + move
                                          for count in self.credits[port]]
                    self.loaded_limit[port] = self.credit_limit[port]

    def config_access(self, word):
        address = word & 0xFF
        write = bool(word >> 8 & 1)
        data = (word >> 16) & 0xFF

        refused = write and self.refuses_write(address)
        if write:
            self.write_register(address, data)
        unknown = not self.known_address(address)
        return response_word(address, write, unknown, self.read_register(address),
                             refused)

    def response_vc(self):
        return self.most_credits_vc()

    def configure(self, address, write=False, data=0):
        # Whole access in an otherwise idle router: the request is taken from
        # input 7, the response leaves on output 7 and the local fabric
        # returns its credit before the next access.
        outcome = self.receive(LOCAL_PORT, ESCAPE_VC, True, True,
                               self.node_id, CONFIG_ENDPOINT)
        if outcome != CONFIG:
            raise ValueError(f"configuration packet was not accepted ({outcome})")
        self.depart(LOCAL_PORT, ESCAPE_VC)
        response = self.config_access(request_word(address, write, data))

        vc = self.response_vc()
        if vc is None:
            raise ValueError("no allocatable VC on output 7 for the response")
        self.grant(LOCAL_PORT, vc, RESPONSE_OWNER)
        self.send(LOCAL_PORT, vc, tail=True)
        self.credit_in(LOCAL_PORT, vc)
        return response

    # ---- route computation -------------------------------------------------

    def profitable_dimensions(self, dest):
        difference = (dest ^ self.node_id) & NODE_MASK
        return [d for d in range(DIMENSIONS) if difference >> d & 1]

    def profitable_ports(self, dest):
        return [self.dim_map[d] for d in self.profitable_dimensions(dest)]

    def ecube_port(self, dest):
        ports = self.profitable_ports(dest)
        return ports[0] if ports else LOCAL_PORT

    def is_open(self, output, input_port):
        if self.enabled(output):
            return True
        if output == LOCAL_PORT:
            return False
        return input_port != LOCAL_PORT and not self.enabled(input_port)

    # ---- output VC choice --------------------------------------------------

    def most_credits_vc(self):
        free = [vc for vc in range(VCS) if self.allocatable(LOCAL_PORT, vc)]
        if not free:
            return None
        return max(free, key=lambda vc: (self.credits[LOCAL_PORT][vc], -vc))

    def local_vc_choice(self):
        # VC 0 while no VC is allocatable, so that the head competes for it
        # in the cycle in which it is released
        vc = self.most_credits_vc()
        return ESCAPE_VC if vc is None else vc

    def adaptive_choice(self, input_port, dest):
        best = None
        for port in self.profitable_ports(dest):
            if not self.is_open(port, input_port):
                continue
            free = [vc for vc in ADAPTIVE_VCS if self.allocatable(port, vc)]
            if not free:
                continue
            total = max(0, sum(self.credits[port]))
            if best is None or total > best[0]:
                best = (total, port, free[0])
        return None if best is None else best[1:]

    def request(self, input_port, input_vc, dest):
        if input_port == LOCAL_PORT and input_vc == ESCAPE_VC:
            return None

        if dest == self.node_id:
            if not self.is_open(LOCAL_PORT, input_port):
                return None
            return (LOCAL_PORT, self.local_vc_choice())

        if input_vc in ADAPTIVE_VCS:
            choice = self.adaptive_choice(input_port, dest)
            if choice is not None:
                return choice

        # The escape VC is asked for even while owned, because VC allocation
        # grants it only in a cycle in which it is allocatable
        port = self.ecube_port(dest)
        if self.is_open(port, input_port):
            return (port, ESCAPE_VC)
        return None

    def legal_choices(self, input_port, input_vc, dest):
        # Owners and credits are left free, because grants to other heads in
        # any order can change both before this head is granted. Registers
        # are taken as they stand.
        if input_port == LOCAL_PORT and input_vc == ESCAPE_VC:
            return set()

        if dest == self.node_id:
            if not self.is_open(LOCAL_PORT, input_port):
                return set()
            return {(LOCAL_PORT, vc) for vc in range(VCS)}

        legal = set()
        port = self.ecube_port(dest)
        if self.is_open(port, input_port):
            legal.add((port, ESCAPE_VC))
        if input_vc in ADAPTIVE_VCS:
            for port in self.profitable_ports(dest):
                if self.is_open(port, input_port):
                    legal.update((port, vc) for vc in ADAPTIVE_VCS)
        return legal

    def head_choices(self, input_port, input_vc, dest):
        return Choices(legal=self.legal_choices(input_port, input_vc, dest),
                       zero_load=self.request(input_port, input_vc, dest))
