# ------------------------------------------------------------------
# register_map.py
# Register-port read values of the decoder
# ------------------------------------------------------------------

from fec_model import COUNTER_NAMES

ADDRESS_ID       = 0x00
ADDRESS_CONTROL  = 0x01
ADDRESS_STATUS   = 0x02
ADDRESS_REVISION = 0x03
ADDRESS_COUNTER  = 0x10

BLOCK_ID        = 0x44464543
CONTROL_DEFAULT = 0x00000010

REVISION_MAJOR = 1
REVISION_MINOR = 2


def revision(metal=0):
    if not 0 <= metal <= 0xFF:
        raise ValueError(f"METAL {metal} is not an 8-bit value")
    return (REVISION_MAJOR << 16) | (REVISION_MINOR << 8) | metal


def control_stored(data):
    limit = data & 0x1F
    limit = min(max(limit, 1), 16)
    return ((data >> 8) & 1) << 8 | limit


class RegisterMap:

    def __init__(self, metal=0):
        self.metal = metal
        self.control = CONTROL_DEFAULT
        self.core_in_reset = False
        self.counters = [0] * len(COUNTER_NAMES)

    def read(self, address):
        if address == ADDRESS_ID:
            return BLOCK_ID
        if address == ADDRESS_CONTROL:
            return self.control
        if address == ADDRESS_STATUS:
            return int(self.core_in_reset)
        if address == ADDRESS_REVISION:
            return revision(self.metal)
        if ADDRESS_COUNTER <= address < ADDRESS_COUNTER + len(COUNTER_NAMES):
            return 0 if self.core_in_reset else self.counters[address - ADDRESS_COUNTER]
        return 0

    # A write returns the old value, or zero at a counter, and changes
    # only CONTROL
    def write(self, address, data):
        old = self.read(address)
        if ADDRESS_COUNTER <= address < ADDRESS_COUNTER + len(COUNTER_NAMES):
            old = 0
        if address == ADDRESS_CONTROL:
            self.control = control_stored(data)
        return old
