# Tool errors


class InputError(Exception):
    """Bad or unsupported input; the pass exits with status 2."""


class PlanningError(Exception):
    """The inputs are valid but no plan fits them; the pass exits with status 3."""
