# The slow corner's model is handed over as the fast one.
set model [string map {.fast.lib .slow.lib} $model]
