"""Bit-accurate reference model of Erzurum-EVD."""
