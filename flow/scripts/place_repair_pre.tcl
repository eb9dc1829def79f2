# the stock placement repair sets no dont-use list of its own, and took
# thousands of barred cells without this
set_dont_use $::env(DONT_USE_CELLS)
