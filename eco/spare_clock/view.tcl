# Area of the picture (um): the retry merge and its spare clusters
set eco_view_area {290 40 340 75}
