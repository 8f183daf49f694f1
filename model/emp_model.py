# =============================================================================
# emp_model.py
# Reference model of the exact-match lookup pool
# =============================================================================

import itertools

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

PORTS           = 4
SLICES          = 4
BANKS_PER_SLICE = 4
BANKS           = SLICES * BANKS_PER_SLICE
ROWS            = 256
WAYS            = 4
MAX_GROUP_SIZE  = 4

BUCKET_BITS     = 12
KEY_BITS        = 40
ACTION_BITS     = 15
DATA_BITS       = 56
CHECK_BITS      = 8
ENTRY_BITS      = 64

DATA_MASK       = (1 << DATA_BITS) - 1
KEY_MASK        = (1 << KEY_BITS) - 1
ACTION_MASK     = (1 << ACTION_BITS) - 1

# -----------------------------------------------------------------------------
# Control port register map
# -----------------------------------------------------------------------------

REG_ENTRY_LO    = 0x00
REG_ENTRY_HI    = 0x01
REG_BUCKET      = 0x08
REG_OVERRIDE    = 0x09
REG_COMMIT      = 0x0A
REG_PORT_CFG    = 0x10

ENTRY_HI_MASK   = 0x807FFFFF
BUCKET_MASK     = 0x00000FFF
OVERRIDE_MASK   = 0x000F00FF
PORT_CFG_MASK   = 0x0000017F

# -----------------------------------------------------------------------------
# PRIM interleave
# -----------------------------------------------------------------------------

# P_k(x) with bit i holding the coefficient of x^i
POLYNOMIALS = {
    1: 0b11,
    2: 0b111,
    3: 0b1011,
    4: 0b10011,
}


def polynomial_mod(value, polynomial):
    degree = polynomial.bit_length() - 1
    while value.bit_length() > degree:
        value ^= polynomial << (value.bit_length() - 1 - degree)
    return value


def group_size(size):
    return min(size & 0x7, MAX_GROUP_SIZE)


def interleave(address, size):
    """Return (bank_in_group, row) of a bucket address for a group of 2^size banks."""
    k = group_size(size)
    if k == 0:
        return 0, address & 0xFF
    low = address & ((1 << k) - 1)
    upper = (address >> k) & 0xFF
    return low ^ polynomial_mod(upper << k, POLYNOMIALS[k]), upper


def global_bank(base, size, bank_in_group):
    k = group_size(size)
    return (base & 0xF & ~((1 << k) - 1)) | bank_in_group


def map_bucket(address, base, size):
    """Return (slice, local bank, row) that a port with this bank group reads."""
    bank_in_group, row = interleave(address, size)
    bank = global_bank(base, size, bank_in_group)
    return bank >> 2, bank & 0x3, row


# -----------------------------------------------------------------------------
# SEC-DED (64,56)
# -----------------------------------------------------------------------------

# Data bit i is covered by the check bits of the i-th 3-subset of 0..7
COVER = list(itertools.combinations(range(CHECK_BITS), 3))

CHECK_MASKS = [
    sum(1 << bit for bit, subset in enumerate(COVER) if check in subset)
    for check in range(CHECK_BITS)
]

SYNDROME_TO_BIT = {
    sum(1 << check for check in subset): bit for bit, subset in enumerate(COVER)
}


def parity(value):
    return bin(value).count("1") & 1


def ecc_encode(data):
    data &= DATA_MASK
    return sum(parity(data & CHECK_MASKS[check]) << check for check in range(CHECK_BITS))


def codeword(data):
    data &= DATA_MASK
    return (ecc_encode(data) << DATA_BITS) | data


def ecc_decode(word):
    """Return (data, corrected, uncorrectable) of a stored 64-bit entry."""
    data = word & DATA_MASK
    syndrome = (word >> DATA_BITS) ^ ecc_encode(data)
    weight = bin(syndrome).count("1")
    if syndrome == 0:
        return data, False, False
    if weight == 1:
        return data, True, False
    if weight == 3:
        return data ^ (1 << SYNDROME_TO_BIT[syndrome]), True, False
    return data, False, True


# -----------------------------------------------------------------------------
# Entries and buckets
# -----------------------------------------------------------------------------

def entry_data(valid, key, action):
    return (int(bool(valid))) | ((key & KEY_MASK) << 1) | ((action & ACTION_MASK) << 41)


def entry_fields(data):
    return data & 1, (data >> 1) & KEY_MASK, (data >> 41) & ACTION_MASK


def staged_entry(low, high):
    """Entry data from the ENTRY_w_LO and ENTRY_w_HI staging registers."""
    key = ((high & 0xFF) << 32) | (low & 0xFFFFFFFF)
    action = (high >> 8) & ACTION_MASK
    valid = (high >> 31) & 1
    return entry_data(valid, key, action)


def bucket_word(entries, override_check=0, override_mask=0):
    """The 256-bit bank write of four entries, way w in bits 64w+63:64w."""
    word = 0
    for way, data in enumerate(entries):
        if (override_mask >> way) & 1:
            check = override_check & 0xFF
        else:
            check = ecc_encode(data)
        word |= ((check << DATA_BITS) | (data & DATA_MASK)) << (ENTRY_BITS * way)
    return word


def bucket_entries(word):
    return [(word >> (ENTRY_BITS * way)) & ((1 << ENTRY_BITS) - 1) for way in range(4)]


class Match:
    def __init__(self, hit, action, way, corrected, error):
        self.hit = hit
        self.action = action
        self.way = way
        self.corrected = corrected
        self.error = error


def match_bucket(word, key, ways=WAYS):
    """Correct each built way, then pick the lowest valid way holding the key."""
    hit = False
    action = 0
    way_found = 0
    corrected = False
    error = False
    for way, entry in enumerate(bucket_entries(word)[:ways]):
        data, way_corrected, way_error = ecc_decode(entry)
        corrected |= way_corrected
        error |= way_error
        valid, entry_key, entry_action = entry_fields(data)
        if hit or way_error or not valid or entry_key != (key & KEY_MASK):
            continue
        hit = True
        action = entry_action
        way_found = way
    return Match(hit, action, way_found, corrected, error)


# -----------------------------------------------------------------------------
# Pool
# -----------------------------------------------------------------------------

class Result:
    def __init__(self, handle, hit, action, location, ecc_corrected, ecc_error):
        self.handle = handle
        self.hit = hit
        self.action = action
        self.location = location
        self.ecc_corrected = ecc_corrected
        self.ecc_error = ecc_error

    def fields(self):
        return (self.handle, self.hit, self.action, self.location,
                self.ecc_corrected, self.ecc_error)

    def __eq__(self, other):
        return self.fields() == other.fields()

    def __repr__(self):
        return ("Result(handle=0x%06x, hit=%d, action=0x%04x, location=0x%04x, "
                "ecc_corrected=%d, ecc_error=%d)" % self.fields())


def location(slice_index, bank, row, way):
    return (slice_index << 12) | (bank << 10) | (row << 2) | way


class Pool:
    """Register and lookup behaviour as seen at the stage and control ports."""

    def __init__(self, ways=WAYS):
        self.ways = ways
        self.memory = {}
        self.entry_low = [0] * 4
        self.entry_high = [0] * 4
        self.bucket = 0
        self.override = 0
        self.port_config = [0] * PORTS
        self.core_reset()

    # Resets
    def core_reset(self):
        self.port_config = [(2 << 4) | (4 * port) for port in range(PORTS)]

    def management_reset(self):
        pass

    # Port configuration
    def port_base(self, port):
        return self.port_config[port] & 0xF

    def port_size(self, port):
        return (self.port_config[port] >> 4) & 0x7

    def port_enabled(self, port):
        return bool((self.port_config[port] >> 8) & 1)

    # Control port
    def write_register(self, address, value):
        value &= 0xFFFFFFFF
        if address < 0x08:
            way = address >> 1
            if address & 1:
                self.entry_high[way] = value & ENTRY_HI_MASK
            else:
                self.entry_low[way] = value
        elif address == REG_BUCKET:
            self.bucket = value & BUCKET_MASK
        elif address == REG_OVERRIDE:
            self.override = value & OVERRIDE_MASK
        elif address == REG_COMMIT:
            self.commit()
        elif REG_PORT_CFG <= address < REG_PORT_CFG + PORTS:
            self.port_config[address - REG_PORT_CFG] = value & PORT_CFG_MASK

    def read_register(self, address):
        if address < 0x08:
            way = address >> 1
            return self.entry_high[way] if address & 1 else self.entry_low[way]
        if address == REG_BUCKET:
            return self.bucket
        if address == REG_OVERRIDE:
            return self.override
        if REG_PORT_CFG <= address < REG_PORT_CFG + PORTS:
            return self.port_config[address - REG_PORT_CFG]
        return 0

    def staged_word(self):
        entries = [staged_entry(self.entry_low[way], self.entry_high[way]) for way in range(4)]
        return bucket_word(entries, self.override & 0xFF, (self.override >> 16) & 0xF)

    def commit(self):
        row = self.bucket & 0xFF
        bank = (self.bucket >> 8) & 0xF
        self.memory[(bank, row)] = self.staged_word()

    def write_bucket(self, bank, row, entries, override_check=0, override_mask=0):
        """Stage four (valid, key, action) entries and commit them."""
        for way, (valid, key, action) in enumerate(entries):
            self.write_register(REG_ENTRY_LO + 2 * way, key & 0xFFFFFFFF)
            self.write_register(REG_ENTRY_HI + 2 * way,
                                ((key >> 32) & 0xFF) | ((action & ACTION_MASK) << 8)
                                | (int(bool(valid)) << 31))
        self.write_register(REG_BUCKET, (bank << 8) | row)
        self.write_register(REG_OVERRIDE, (override_mask << 16) | (override_check & 0xFF))
        self.write_register(REG_COMMIT, 0)

    def set_port(self, port, base, size, enable=True):
        self.write_register(REG_PORT_CFG + port, (int(enable) << 8) | ((size & 0x7) << 4) | (base & 0xF))

    # Stage port
    def lookup(self, port, address, key, handle=0):
        if not self.port_enabled(port):
            raise ValueError("port %d is not enabled, so it accepts no request" % port)
        slice_index, bank, row = map_bucket(address, self.port_base(port), self.port_size(port))
        global_index = (slice_index << 2) | bank
        if (global_index, row) not in self.memory:
            raise ValueError("bank %d row %d was never written, so its contents are unknown"
                             % (global_index, row))
        match = match_bucket(self.memory[(global_index, row)], key, self.ways)
        where = location(slice_index, bank, row, match.way) if match.hit else 0
        return Result(handle & 0xFFFFFF, int(match.hit), match.action, where,
                      int(match.corrected), int(match.error))
