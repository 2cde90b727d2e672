# CLOCK TREE, ROUTING AND VIEWS
# The router runs each back-end script as it runs the placement, and a stage
# fails on the same constraint warnings.
run_backend = laypnr -exit
backend_log_errors := $(layout_log_errors)
