"""Jamnagar-SMR reference model."""
