# Tool errors


class InputError(Exception):
    pass


class PlanningError(Exception):
    pass
