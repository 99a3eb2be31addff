"""Arithmetic in GF(2^7) for the rows and GF(2^8) for the label columns."""


class Field:

    def __init__(self, bits, polynomial):
        self.size = 1 << bits
        self.order = self.size - 1
        self.exp = [0] * (2 * self.order)
        self.log = [0] * self.size
        value = 1
        for power in range(self.order):
            self.exp[power] = value
            self.log[value] = power
            value <<= 1
            if value & self.size:
                value ^= polynomial
        if value != 1 or len(set(self.exp[:self.order])) != self.order:
            raise ValueError(f"polynomial {polynomial:#x} is not primitive")
        self.exp[self.order:] = self.exp[:self.order]

    def alpha(self, power):
        return self.exp[power % self.order]

    def mul(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def div(self, a, b):
        if b == 0:
            raise ZeroDivisionError("division by zero in GF(2^m)")
        if a == 0:
            return 0
        return self.exp[(self.log[a] - self.log[b]) % self.order]


ROW_FIELD = Field(7, 0x89)
LABEL_FIELD = Field(8, 0x11D)
