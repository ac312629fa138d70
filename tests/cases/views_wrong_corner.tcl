# The fast corner's view stands in for the slow one.
set view_library [string map {_slow.lib _fast.lib} $view_library]
