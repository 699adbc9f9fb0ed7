from .hub import Hub
from .lane import Lane
from .top import Top

__all__ = ["Hub", "Lane", "Top"]
