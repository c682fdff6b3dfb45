# No fault in the database; the case lowers the standard-cell power limit
# below any figure and lists no pending row.
