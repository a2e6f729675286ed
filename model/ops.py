from dataclasses import dataclass, field
from typing import List, Union


# OPERANDS
@dataclass(frozen=True)
class Value:
    name: str


@dataclass(frozen=True)
class Const:
    name: str


@dataclass(frozen=True)
class Param:
    name: str  # step, half, sixth, variance, z


@dataclass(frozen=True)
class Hit:
    pass


Operand = Union[Value, Const, Param, Hit]


# OPERATIONS
@dataclass(frozen=True)
class Term:
    a: Operand
    b: Operand
    negate: bool = False


@dataclass
class Mac:
    dest: str
    terms: List[Term]
    shift: int


@dataclass
class Divide:
    dest: str
    a: Operand
    b: Operand
    scale: int


@dataclass
class Sqrt:
    dest: str
    a: Operand
    scale: int


@dataclass
class Field:
    dest_x: str
    dest_y: str
    dest_z: str
    x: Operand
    y: Operand
    z: Operand


Op = Union[Mac, Divide, Sqrt, Field]


@dataclass
class Kernel:
    name: str
    ops: List[Op] = field(default_factory=list)
