# No fault in the database; the fault is in the constraints of the case.
